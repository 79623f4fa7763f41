Capture through the chains
==========================

The capture mode was timed from release 1.1 on (*Capture mode*), but no
pattern had been loaded through the chains and captured in simulation. The
own scan check shifts a random stream through each chain and checks only
its arrival, and the testbench's test-mode phase runs capture edges from
reset without a loaded pattern. A functional path broken by scan insertion
or by the layout's repairs was left to equivalence, which holds ``scan_en``
at 0, and no simulation had run load, capture and unload together.

The own check ``check-capture`` closes this gap (*Specification*, section
"Capture simulation"). It traces the chains of the netlist, loads 64 random
patterns through them, gives each one capture edge with ``test_mode`` at 1
and ``scan_en`` at 0, and unloads it while the next pattern loads. A second
simulation sets the RTL's registers by name to the same loaded state, holds
the same inputs and SRAM read data, and gives one ``scan_clk`` edge. Every
unloaded bit must agree, and so must every output and every input pin of
the nine SRAM macros before the capture edge. Both
simulations run side by side on one core each.

Runs
----

The release 2.0 netlists were not available during this work. The check was
run on the netlists of two builds of the release 1.3 RTL (commit f798db5)
made in release 2.0's layout work: ``before``, with the settings of that
commit, and ``g1``, a variant of the layout settings. Both were read from the
layout work's build folder and copied before use. Their stitching logs report
16 chains of 801 to 802 flops, 12,821 in all. The routed netlists and the
placed netlist of ``before`` also hold 70 spare flops with tied inputs, which
are out of the chains.

.. list-table:: Capture check, 64 patterns, seed 1 unless stated
   :header-rows: 1

   * - Netlist
     - Flops compared a pattern
     - Changed at capture
     - Bits compared
     - Differ
     - Time (s)
     - Result
   * - ``before``, placed
     - 12,821
     - 719 to 3,414
     - 820,544
     - 0
     - 40
     - PASS
   * - ``before``, routed
     - 12,821
     - 719 to 3,414
     - 820,544
     - 0
     - 41
     - PASS
   * - ``before``, routed, seed 2
     - 12,821
     - 750 to 3,841
     - 820,544
     - 0
     - 50
     - PASS
   * - ``g1``, placed
     - 12,821
     - 719 to 3,414
     - 820,544
     - 0
     - 41
     - PASS
   * - ``g1``, routed
     - 12,821
     - 719 to 3,414
     - 820,544
     - 0
     - 42
     - PASS

"Changed at capture" counts the flops whose captured value differs from the
loaded one, so it shows that the capture edge did work in every pattern. The
range is the same on the four netlists of seed 1, because both builds
stitched the same chains in the same order, so the seed gives the same
patterns. The times are wall time for the whole check. The netlist
simulation of the routed ``before`` took about 23 seconds when run alone,
and most of the rest is reading the netlist and writing the patterns. The
peak memory
of a run was 1.2 GB. The routed run of ``before`` ends::

    check-capture: pattern 63 (ones 75%): 12821 flops compared, 2666 changed at capture, 0 differ, 0 output bits and 0 macros' inputs differ PASS
    check-capture: 64 patterns through 16 chains, 820544 bits compared, 0 patterns differ, 41 s PASS

Broken netlists
---------------

Four copies of the routed netlist of ``before`` were changed in one cell
each, and the check failed on each:

.. list-table::
   :header-rows: 1

   * - Change
     - Patterns that differ
     - Result
   * - An inverter on the D input of ``u_packer.wr_cand_q[3]``
     - 64 of 64, that flop alone
     - FAIL
   * - Inputs A1 and B exchanged on the AO21 that drives the D input of
       ``u_ingress.addr_wr_buf[0]``
     - 13 of 64, that flop alone
     - FAIL
   * - The output buffer of ``reg_ack`` made an inverter
     - 64 of 64, one output bit
     - FAIL
   * - An inverter on the write enable of ``u_wcomb.u_wdata0.u_ram``
     - 64 of 64, that macro's inputs alone
     - FAIL

For example::

    check-capture: pattern 1 (ones 90%): 12821 flops compared, 1676 changed at capture, 1 differ, 0 output bits and 0 macros' inputs differ FAIL
    check-capture:   u_ingress.addr_wr_buf[0]$_DFF_P_: loaded 1, RTL 1, netlist 0
    check-capture: 64 patterns through 16 chains, 820544 bits compared, 13 patterns differ, 48 s FAIL

The exchanged inputs change the gate's output only when A1 and B differ and
A2 is 0, so 51 patterns passed that flop. A fault of that kind is found only
as far as the random patterns excite it.

The check also failed, with a reason, when it could not run: a missing
netlist, a file that is not a netlist, a netlist cut off in the middle, a
netlist with an unknown cell (the simulator exits 1), a time-out of 5
seconds, a missing stitching log, and a simulator that ends without writing
results::

    check-capture: chains not traced: build/dev/bad/truncated.v: no endmodule FAIL
    check-capture: netlist simulation exit 1, no end line, see .../netlist.log FAIL
    check-capture: netlist simulation timed out, no end line, see .../netlist.log FAIL
    check-capture: results unreadable: [Errno 2] No such file or directory: '.../reference.txt' FAIL

On the cut-off netlist the chain tracer, which the scan check shares, first
ran for minutes without an answer, because its search for the module body
backtracked through the whole file. It now refuses a netlist without
``endmodule``.

Not run
-------

The release 2.0 RTL and its placed and routed netlists were not checked,
since no layout of that RTL existed during this work. The check reads the
flops, their names and the chain order from the netlist and the stitching
log, and takes the RTL files from the checkout, so it needs no change for
the added flops. Release 1.3's metal-only change is left out of its own
checks, because its five flops are outside the chains. What the check does
not reach is listed in *Specification*, section "Capture simulation".
