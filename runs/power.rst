Power recovery (P1 to P3)
=========================

Release 1.0 left clock gating to synthesis in the root domain alone, with
18 inferred gates over 558 bits. Every other register loaded through an
enable multiplexer and took a clock edge in every cycle. This record covers
the analysis, the register clock gating that followed (*Specification*,
section "Register clock gating") and the layouts that decided it. All
power figures are the sign-off power check's: workload activity on the
routed netlist, typical corner, the SRAMs from Liberty and the stated
30 mW.

Baseline
--------

Layout L11 of release 1.0 (whole run R1) gave ``power_mw`` 86.7: cells
27.6 mW, SRAM Liberty power 29.1 mW and the stated 30 mW. Of the cells'
power, flops took 14.8 mW, of which 13.3 mW was clock-pin power, and the
leaf clock buffers that drive those pins took 5.7 mW. The largest groups
were root-domain state written a few bits at a time.

.. list-table:: Largest register groups on L11 (typical corner, workload)
   :header-rows: 1

   * - Group
     - Flops
     - Domain
     - Flop power (mW)
     - Duty of one enable set
   * - ``u_wcomb.ent_hash``
     - 1,024
     - root
     - 1.33
     - 0.0009 (an entry)
   * - ``u_rob.successor``
     - 896
     - root
     - 1.16
     - 0.0014 (a tag)
   * - ``u_wcomb.wr_line_addr``, ``rd_line_addr``
     - 736 each
     - root
     - 0.99, 0.97
     - 0.014 (a channel)
   * - ``u_packer.store``
     - 1,024
     - half
     - 0.76
     - 0.18 (an entry)
   * - ``u_wcomb`` ``ent_lines``, ``ent_read``, ``ent_done``, ``ent_drop``
     - 1,280
     - root
     - 1.68
     - 0.0009 to 0.0016 (an entry)

The duties come from a rerun of the workload with counters on each RTL load
condition, and match the activity of the multiplexer selects in the
netlist. A gate of the kit's ICGx1 pays for itself from about two flops at
a duty of 0.2, and never above a duty of about 0.87. Groups loaded in
nearly every cycle (``hdr_msg``, ``tag_next``, both flit registers) were
left alone. Gating the SRAM clocks would have saved more, but the SRAM
figures had to stay as they were.

Plan and review
---------------

The plan put 64 gates into the root domain (entry state and line addresses
of the write combiner, one a channel, and the successors, one for each 8
tags) and 8 gates behind ``clk_half`` on the packer's slot store, every one
instantiated in the RTL through ``cxb_register_gate`` with ``scan_en`` on
its test enable. Its review is in *Design review*, section "Register clock
gating review". The placed netlist of each RTL step was proved equal to
the RTL. Gates instantiated behind the half-rate divider gate proved as
well, unlike the inferred ones of release 1.0 (*Runs*, "Equivalence").

Layouts
-------

P1 (first gated layout). The floorplan computed the outline from the
larger synthesized area, a core of 167.562 x 251.370 um and a die over the
locked 43,847 um2, so the run was stopped and the floorplan now keeps the
outline frozen at RTL freeze. On the frozen outline the sign-off slack
check passed (setup +57.6 ps, functional mode, slow corner), but the
electrical check failed on the gates' test enables::

    fail slew/func/SS: 18 pins over; worst u_wcomb.g_line[8].u_rd_gate.u_cell/SE 0.3416 ns (at most 0.32)

The 90 clock gates hung on the ``scan_en`` port net. The own clock check
also aborted, because the gate clock pins are capture points of cross-ratio
paths (enables from the packer's issue bits) and the timer aborted when
asked for their arrival.

P2 adds a ``scan_en`` buffer for each 16 gates by place, and the clock
check measures a gate's enable path by its own clock skew. Power fell to
77.7 mW, and every clock figure passed, but the layout placed 80,855 cells
against 79,494, mostly hold buffers (6,269 against 5,030), and the shift
mode ended at +11.7 ps of hold, because the ECO stage repaired only under
10 ps.

P3 gives the line address and slot store gates their exact load
conditions, so those 2,496 flops load unconditionally behind their gates
and lose their hold multiplexers (synthesis: 63,934 cells against 66,668),
and the ECO stage repairs any mode under 15 ps. The shift pass then
repaired a hold miss of -0.1 ps to +17.4 ps.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - L11 (release 1.0)
     - P2
     - P3
   * - ``power_mw``
     - 86.7
     - 77.7
     - P3_POWER
   * - Placed cells
     - 79,494
     - 80,855
     - 79,036
   * - Cell area (um2)
     - 11,296.3
     - not measured
     - P3_AREA
   * - Setup, slow corner (ps)
     - +70.8
     - +57.6 (P1)
     - P3_SETUP
   * - Hold, fast corner (ps)
     - +16.9
     - +11.7 (shift, flow)
     - P3_HOLD
   * - Insertion root, half, quarter (ps)
     - 274, 263, 264
     - 278, 277, 272
     - 282, 272, 269
   * - Skew root, half, quarter (ps)
     - 25, 15, 6
     - 26, 25, 6
     - 34, 22, 4
   * - Cross-ratio skew root-half, root-quarter (ps)
     - 18, 12
     - 33, 17
     - 26, 11
   * - SLVT share
     - 3.4%
     - 1.7%
     - 3.1%

The insertion and skew figures are the own clock check's. The cross-ratio
figure now includes the gate clock pins that capture enables from
``clk_half`` (48 of them).

Not measured or left open
-------------------------

- The mutant check on the gated RTL caught 29 of 30 and 19 of 20. A new
  survivor, 24, holds ``ent_done`` of channel 12 when an entry is reused.
  Before gating the same condition was one expression for every channel, so
  a mutant hit all sixteen. The testbench is locked, so no test was added.
  Mutants that widen an enable are proved equivalent by the check.
- The capture mode (``test_mode`` at 1, ``scan_en`` at 0) is neither
  constrained nor simulated.
- The half and quarter domains keep their enable multiplexers apart from
  the slot store. The other half-domain groups load in most cycles.
