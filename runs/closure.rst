Closure to sign-off (S6, trials tA to tD, L11 and C1)
=====================================================

The baseline was the whole run S6 on layout L10, rebuilt from commit
1112f21's flow (its own clock check gave the same figures as the L10 of the
second record). The closing run C1 is ``make signoff SIGNOFF_ARGS=--record``
from a clean checkout of commit 3fc0fee, on layout L11. Both use the RTL of
commit 8c109ce and 8 threads. Every trial layout ran to GDS at 4 threads
in about 4 minutes, and trial tD gave the same figures as L11 at 8 threads.

Baseline S6
-----------

::

    SIGNOFF FAIL cxb (not signed off): 27 passed; failed: record; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row cxb:record: remove the row
    OPEN  gatesim      23 of 24 items passed, 1468 s
            fail final/test=divsync: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors in run divsync ...

The own checks passed five of six. ``check-clocks`` failed on
``clk_root insertion 363 ps over 8645 sinks (limit 350, spef)``. Setup was
+52.6 ps and hold +2.8 ps (shift mode, fast corner). The row ``cxb:record``
was taken out once S6 had written ``runs/signoff.csv``.

Clock insertion
---------------

The target is judged on the own check's figure, the latest arrival at any
register or macro clock pin at the slow corner with the layout's
parasitics, since the limit bounds every sink. Sign-off's clocks group
reports the mean arrival (311 ps in S3), which is lower by the skew and
hides the late branches.

On L10 the latest sink was a register behind an inferred clock gate. Its
arrival broke down as follows.

.. list-table::
   :header-rows: 1

   * - Part
     - L10 (ps)
     - L11 (ps)
   * - pin and test clock mux (AO22x2)
     - 41 (RVT)
     - 26 (SLVT)
   * - trunk buffer at the mux
     - 25
     - 20
   * - trunk wire to the centre and root buffer
     - 63 (BUFx24, minimum-width trunk)
     - 48 (BUFx12f, trunk at three times the width)
   * - tree levels to the leaf
     - 124 (four levels and leaf, LVT)
     - 121 (four levels, SLVT)
   * - clock gate and the levels behind it
     - 110 (ICGx1 RVT and two levels)
     - not on the latest path
   * - macro clock buffer and its wire to the macro
     - not on the latest path
     - 57 (the buffer stands beside its leaf, 52 um away)
   * - latest sink
     - 363 (``u_wcomb.bank_rd_data[227]``)
     - 274 (address macro clock pin, after its own buffer)

Each cause was tried in a layout of its own and read with the own check.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - clk_root, clk_half, clk_qtr (ps)
     - Skew in each domain (ps)
   * - L10
     - LVT tree, RVT mux and gates, BUFx24 root buffer
     - 363, 349, 348
     - 34, 12, 6
   * - tA
     - LVT mux and gates, BUFx12f root buffer, trunk at three times the width
     - 334, 316, 314
     - 32, 16, 6
   * - tB
     - SLVT tree buffers and root buffer only
     - 316, 301, 295
     - 24, 11, 5
   * - tC
     - both
     - 274, 263, 262
     - 26, 15, 6
   * - L11 (C1)
     - tC with the hold repair below
     - 274, 263, 264
     - 25, 15, 6

Cross-ratio launch and capture skew on L11 is 18 ps (root and half, 174,972
register pairs) and 12 ps (root and quarter, 147 pairs). SLVT stays at
3.4% of 79,494 cells. The latest sink on L11 is the address macro, whose
clock buffer copies a leaf that stands 52 um away. It is left as it is,
since it is 76 ps inside the limit.

Hold margin
-----------

In S6 the worst hold paths were the register-port inputs in the shift mode
at the fast corner (+2.8 ps, ``reg_wdata[2]`` to ``u_regs.wdata_q[2]``).
They are timed on ``scan_clk`` against the mean arrival over all three
trees, and captured on the quarter tree 38 ps after it. The functional
mode's worst were SRAM data inputs at the fast corner (+6.7 ps,
``u_ingress.beat_wr_data[40]`` to ``u_wcomb.u_wdata2.u_ram/wd_in[40]``).
The flow repaired hold only with the functional constraints, so shift-mode
paths were never repaired, and routing took about 3 ps off the 10 ps margin
of the tree's repair.

The ECO stage now makes a shift-mode pass ahead of the functional one. A
mode whose hold slack is under 10 ps is repaired up to 15 ps, which is also
the tree's repair margin now. On L11 the shift pass added 1,386 hold
buffers and resized 627 cells for 34 endpoints, and routed 3,876 nets
again with no signal net left in a router violation. The functional pass
found nothing to repair (setup +62.5 ps, hold +18.9 ps at the flow's own
analysis). The constraints and their uncertainty are unchanged.

Gate-level run of divsync
-------------------------

The row ``cxb:gatesim:final/test=divsync`` stays open as a fault of the
sign-off simulation. In C1 it failed as in S3 and S6 (``reg_ack`` at scan
edge 6, expected at 5).

- The routed netlist passes divsync and every other bench run in the
  event-driven four-state simulation with the kit's cell models (LVT and
  SLVT cells read as their RVT twins, no cell delays). The nonzero
  ``scan_out`` and TX fields of the earlier attempt were reproduced only
  with ``scan_en`` at 1 at the port: each ``scan_out`` is an AND of the
  chain end with the scan enable, so the earlier bench had left
  ``scan_en`` undriven or high. Held at 0 from time 0, as the testbench
  does, nothing is wrong.
- ``make equiv-final`` proves the routed netlist equal to the RTL with
  ``scan_en`` held at 0 and ``scan_out`` set aside, ``test_mode`` and the
  other inputs free, the resets held for the first cycle, clk_root and
  scan_clk counted as clocks, and the divider gates taken as enables. So
  it covers the test-mode register read. A scratch netlist whose request
  gate was blocked in test mode only was refuted at ``reg_ack`` after 56
  frames. It does not cover glitches, X behaviour, timing or the shift
  mode.
- ``make gatesim-final`` runs divsync on the routed netlist in that
  simulation and is part of ``make signoff``. It failed on scratch
  netlists with the request gate changed to an OR, and blocked in test mode
  only, and on a missing netlist, a missing model, a time-out and a missing
  result line. In C1 it passed in 2 s.

In the sign-off simulation's own netlist text the gate (``_081724_``) is a
plain assignment from the ``reg_req`` port, so nothing in the netlist can
hold the request back for a whole scan_clk half period. The mechanism
inside that simulation was not examined.

Closing run C1
--------------

::

    SIGNOFF OPEN cxb (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  gatesim      23 of 24 items passed
            fail final/test=divsync: ... test mode: reg_ack 0 reg_rdata 00000000 at scan edge 5 ...

Own checks: ``6 passed, 0 failed`` (clocks, SLVT, utilization, latency,
scan through all 16 chains of 801 and 802 flops, four-state).
``make equiv-final``: EQUIVALENT. ``make gatesim-final``: PASS.

.. list-table:: Worst path of each mode and corner in C1
   :header-rows: 1

   * - Mode, corner
     - Setup (ps), start to end
     - Hold (ps), start to end
   * - func, SS
     - +70.8, ``u_wcomb.ring_free[1]`` to ``u_ingress.ilk_rx_xoff[2]``
     - +56.6, ``u_packer.store[321]`` to ``u_packer.store[718]/SI``
   * - func, FF
     - +292.5, ``u_egress.ilk_tx_data[58]`` to port ``ilk_tx_data[58]``
     - +17.3, port ``ilk_rx_data[183]`` to ``u_ingress.rx_data_q[183]``
   * - shift, SS
     - +5251.7, port ``rst_root_n`` to the root reset synchronizer
     - +56.6, ``u_packer.store[321]`` to ``u_packer.store[718]/SI``
   * - shift, FF
     - +5641.8, port ``rst_root_n`` to the root reset synchronizer
     - +16.9, port ``ilk_rx_data[183]`` to ``u_ingress.rx_data_q[183]``

.. list-table:: S6 against C1
   :header-rows: 1

   * - Figure
     - S6 (L10)
     - C1 (L11)
   * - verdict
     - FAIL (record), gatesim open
     - OPEN, gatesim only
   * - setup slack
     - +52.6 ps
     - +70.8 ps
   * - hold slack
     - +2.8 ps (shift, FF)
     - +16.9 ps (shift, FF)
   * - clk_root insertion, own check
     - 363 ps
     - 274 ps
   * - mean arrival, sign-off, SS
     - 318, 320, 325 ps
     - 238, 239, 249 ps
   * - skew, sign-off
     - 29.9 ps
     - 18.4 ps
   * - static IR drop
     - 1.07%
     - 1.50%
   * - power
     - 86.1 mW
     - 86.7 mW
   * - placed cells
     - 78,791
     - 79,494

The three cross-ratio risks, worst paths at the slow corner on L11 (C1,
``make risk-paths``):

.. list-table::
   :header-rows: 1

   * - Risk
     - Setup (ps), start to end
     - Hold (ps), start to end
   * - 512-bit line split into root-rate beats
     - +381.8, ``u_unpacker.line_data[803]`` to ``u_rob.u_line0b.u_ram``
     - +109.6, ``u_unpacker.line_data[943]`` to ``u_rob.u_line0b.u_ram``
   * - half-rate packer reading root-rate SRAM banks
     - +143.2, ``u_wcomb.bank_rd_data[329]`` to ``u_packer.cxl_m2s_flit[473]``
     - +69.0, ``u_wcomb.bank_rd_data[440]`` to ``u_packer.store[22]``
   * - quarter-rate configuration fan-out
     - +239.9, ``u_regs.cfg_xoff_thresh[3]`` to ``u_ingress.thresh_plus[11]``
     - +97.9, ``u_regs.cfg_chan_en[7]`` to ``u_ingress.cnt_drop_len[6]``

Left open or unchecked
----------------------

- The sign-off row for divsync on the final netlist, above.
- Mutant 99 of S6 (``~load_rd[0]`` stuck at 1 in ``wr_load_hit``,
  write combiner) survives. Reasoning through the ring's states finds no
  reachable state in which it changes an output, and a probe on its
  precondition never fired in the 13 bench runs, but no proof was made.
  Mutant 23 of S6 is killed by the new ``line_latency`` run, which C1 did
  not yet include.
- The bench stops on two RTL assertions when Verilator starts it from a
  random register state before reset (``+verilator+rand+reset``); the
  four-state run from an unknown start passes.
- The placed cell count is 79,494, 66% over the 48,000 estimate and inside
  the 96,000 ceiling.
