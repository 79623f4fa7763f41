Capture mode (CAP1, CAP2)
=========================

The testbench's test-mode phase runs ``scan_clk`` on all three trees with
``test_mode`` at 1 and ``scan_en`` at 0, which is the capture step of a scan
test (*Specification*, section "Scan test"). Up to release 1.1 the sign-off
configuration had the modes ``func`` and ``shift`` only, so the functional
data paths under ``scan_clk`` and hold between the three trees in that state
were timed nowhere. The mode ``capture`` (``constraints/cxb_capture.sdc``)
was added beside them. It is the shift constraints with ``scan_en`` at 0:
``scan_clk`` at 10 ns, 27 ps setup and 8 ps hold uncertainty, the same
derates, and every port at 4.0 ns each way on ``scan_clk``, the resets
included. ``signoff/cxb.toml`` gives ``scan_clk`` its period and the ports
their budgets in that mode. The reset ``[[crossing]]`` and the scan
``[[inserted]]`` entry hold there unchanged.

Layout P9 in the capture mode
-----------------------------

Partial run with ``--only sdc,constrained,exceptions,slack,clocks,electrical``
on the release 1.1 layout P9 (its build folder read only)::

    PASS  exceptions   3 of 3 items passed, 4954 s
    PASS  constrained  26 of 26 items passed, 4955 s
    PASS  clocks       21 of 21 items passed, 4955 s
    PASS  sdc          30 of 30 items passed, 4959 s
    figures: period_ns=0.88889 setup_slack_ns=0.036197 hold_slack_ns=0.01725 ...
    SIGNOFF PARTIAL cxb (not signed off): 6 passed; ...

Capture hold is +17.25 ps at the fast corner, on the same register port path
as in the shift mode (``reg_addr[0]`` to ``u_regs.addr_q[0]``). The worst
path inside the block is +18.7 ps, at the SRAM write-data pin
``u_rob.u_line1a.u_ram/wd_in[9]``, exactly as in the functional mode,
because every capture edge reaches the three trees through the same gates
and buffers as a functional root edge. Capture setup is +5,280.7 ps, on
``rst_root_n`` into its synchronizer.

Repair in the ECO stage
-----------------------

The ECO stage got a capture pass, which reads the capture constraints
against the built tree as the shift pass does, and the placement check reads
them too. Layout CAP1 ran the passes in the order shift, capture, func. The
capture pass found hold at +19.96 ps in the flow (aim 21 ps) and put in 3
buffers at scan inputs (``u_ingress.ilk_rx_xoff[16]``, ``u_rob.orphan[113]``).
The functional pass then mended 7 ends with 4 buffers, where on P9 it had
mended 10 with 8, and the router's changes moved the functional setup path
``u_wcomb.next_wr_hot[52]`` to ``u_packer.wr_cand_q[3]`` from +36.2 to
+35.5 ps. Layout CAP2 runs the capture pass after the functional pass. There
it reads +22.04 ps, over the aim, and changes nothing, so CAP2's final DEF,
netlist and SPEF are byte for byte those of P9, and P9's run above is CAP2's.
The capture pass stays in the stage for a layout in which the two modes
differ.

.. list-table:: Worst slack by mode and corner, sign-off, in ps
   :header-rows: 1

   * - Mode, corner
     - P9 = CAP2 setup
     - P9 = CAP2 hold
     - CAP1 setup
     - CAP1 hold
   * - func, slow
     - +36.2
     - +55.3
     - +35.5
     - +54.9
   * - func, fast
     - +298.0
     - +18.7
     - +298.5
     - +18.7
   * - shift, slow
     - +5,280.7
     - +53.1
     - +5,281.4
     - +53.1
   * - shift, fast
     - +5,658.6
     - +17.2
     - +5,658.6
     - +17.3
   * - capture, slow
     - +5,280.7
     - +53.1
     - +5,281.4
     - +53.1
   * - capture, fast
     - +5,658.6
     - +17.2
     - +5,658.6
     - +17.3

CAP1's figures come from the slack and electrical checks of a partial run
with the same options, which passed. That run was stopped before its
constraint checks ended, once CAP2 had replaced the layout. CAP1 placed
77,538 cells in 11,245.1 um2 of cell area against P9's 77,539 in
11,245.2 um2. CAP2 keeps P9's cells, area and ``power_mw`` of 78.2 (whole
run R5), since its layout is the same. The power and IR checks were not run
again.

Hand-off
--------

``make handoff`` on CAP2 writes ``cxb_capture_slow.sdc`` and
``cxb_capture_fast.sdc`` beside the functional and shift files, and the
hand-off check reads each alone against the signed-off constraints::

    check-handoff: standalone SDCs, 42 port groups in 3 modes and two corners, largest slack gap 0.00 ps (limit 1)
    check-handoff: PASS

The capture files hold the same 6 port groups a corner as the shift files, for
example ``south_input_scan_clk`` (66 ports) at the fast corner with setup
+5,654.2 ps and hold +25.4 ps. The check was seen to fail on a copy of the
hand-off views whose ``cxb_capture_fast.sdc`` set the inputs' ``-min`` delay
to 10 ps in place of 0::

    check-handoff: standalone SDC capture_fast: south_input_scan_clk hold slack 35.4 ps, 25.4 ps signed off FAIL

Open
----

The capture mode is timed but its patterns are not simulated through the
chains: the own scan check covers shift alone, and the testbench's
test-mode phase runs capture edges from reset without a loaded pattern.
The own check ``check-capture`` now does so (*Capture through the chains*).
