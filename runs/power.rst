Power recovery (P1 to P5)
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
repaired a hold miss of -0.1 ps to +17.4 ps. A partial sign-off run of P3
(design, bench, size, placement, routing, slack, power, IR drop and
electrical, with ``--record``) measured 78.1 mW and 79,036 placed cells,
with setup +32.5 ps and hold +16.5 ps, but the cell area came out 0.5% over
release 1.0's, and the electrical check failed on the ``scan_en`` tree::

    fail slew/func/SS: 54 pins over; worst rebuffer2332/A 0.4009 ns (at most 0.32), u_wcomb.wr_addr_ok[11]$_SDFFE_PP0P_/SE 0.4009 ns (at most 0.32)

The repairs had rebuilt the tree into chains of small inverters.
``scan_en`` is held by case analysis in both modes, so the flow never saw
the slew of that tree.

P4 kept the scan stitch's own tree (a buffer for each chain and one for each
32 flops or 16 gates) behind a port buffer, marked do-not-touch. It was
weaker still (133 pins over, 0.41 ns at the register block's flops), so the
change was taken back.

P5 frees ``scan_en`` in the functional pass of the ECO stage, so that the
slew repair sees the tree. The pass then saw the same 54 violations that
sign-off had found and repaired them, and the partial sign-off run of P5
(with ``--record``) passed the electrical and slack checks: setup +32.5 ps,
hold +18.6 ps, ``power_mw`` 78.3. The repair placed about 1,400 more cells,
so P5 places 80,435 cells, over release 1.0.1's 79,494, with a cell area
of 11,467.8 um2 (1.5% over). ``runs/signoff.csv`` held P5's figures from
that run until P9.

P6 to P9 go after the hold buffers, which were most of the growth (5,030 on
L11, 7,273 on P3 and 8,668 on P5). A count of where each chain of hold
buffers ends, by the clock source of its launching and capturing register,
showed three causes.

- Shift paths between flops behind different clock gates. The chains were
  stitched in plain order of place, and the gated flops lie among the
  others, so 3,776 of the 12,821 links changed clock source, and about
  2,100 hold chains on P5 ended at such a link. The stitch now takes, in
  windows of 10 um along each run, one clock source after the other,
  starting with the one that ended the last window: 1,272 links change
  source on P6, for about a fifth more chain wire in an estimate on P5's
  placement.
- The functional ECO pass of P5 freed ``scan_en`` for its hold repair too,
  so that shift paths were repaired under functional clocking, which
  sign-off does not time: about 1,400 of P5's hold buffers came from that
  pass. ``scan_en`` is now freed for the electrical figures and the slew
  repair alone.
- Padding. Each hold repair of the layout tool also pads ends that already
  meet the margin narrowly, up to 0.6% of the cell area at each call. On P6
  the functional ECO pass found every end over the margin and still put in
  380 hold buffers, and the shift pass put in 1,703 for 53 ends under it.
  The repairs now mend only the ends under the margin
  (``LAYOUT_HOLD_ARGS`` in ``tools/tools.mk``).

P6 (the first two fixes) placed 78,459 cells in 11,339.0 um2, with 6,244
hold buffers. P7 (all three, margin 15 ps) placed 75,349 cells in
11,083.8 um2 with 3,148 hold buffers, but its functional ECO pass ended at
+14.9 ps, since ends mended to the margin come out at about the margin.
P8 (margin 18 ps, ECO aim 17 ps) placed 76,193 cells in 11,141.3 um2; its
partial sign-off run with ``--record`` passed every check that it ran, but
read +13.6 ps of hold (shift mode, fast corner, ``reg_addr[10]`` into the
register block, a path that the flow put at +17.8 ps) and +13.8 ps at an
SRAM write-data pin, under the +15 ps that the block keeps. P9 (margin
22 ps, ECO aim 21 ps) covers that gap. Its partial sign-off run with
``--record`` (design, bench, size, placement, routing, slack, power, IR drop
and electrical) passed all nine checks: setup +36.2 ps, hold +17.3 ps (shift
mode, fast corner; +18.7 ps functional), ``power_mw`` 78.2, IR drop 1.00%
on VDD and 1.09% on VSS, 77,539 placed cells in 11,245.2 um2, and the own
clock, SLVT, utilization and scan checks passed on it. ``runs/signoff.csv``
holds P9's figures from that run.

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - L11 (release 1.0)
     - P2
     - P3
     - P5
     - P9
   * - ``power_mw``
     - 86.7
     - 77.7
     - 78.1
     - 78.3
     - 78.2
   * - Placed cells
     - 79,494
     - 80,855
     - 79,036
     - 80,435
     - 77,539
   * - Cell area (um2)
     - 11,296.3
     - not measured
     - 11,353.8
     - 11,467.8
     - 11,245.2
   * - Hold buffers
     - 5,030
     - 6,269
     - 7,273
     - 8,668
     - 5,333
   * - Setup, slow corner (ps)
     - +70.8
     - +57.6 (P1)
     - +32.5
     - +32.5
     - +36.2
   * - Hold, fast corner (ps)
     - +16.9
     - +11.7 (shift, flow)
     - +16.5 (functional)
     - +18.6 (functional)
     - +17.3 (shift)
   * - Insertion root, half, quarter (ps)
     - 274, 263, 264
     - 278, 277, 272
     - 282, 272, 269
     - 282, 272, 268
     - 290, 285, 281
   * - Skew root, half, quarter (ps)
     - 25, 15, 6
     - 26, 25, 6
     - 34, 22, 4
     - 34, 22, 4
     - 26, 21, 3
   * - Cross-ratio skew root-half, root-quarter (ps)
     - 18, 12
     - 33, 17
     - 26, 11
     - 26, 11
     - 21, 14
   * - SLVT share
     - 3.4%
     - 1.7%
     - 3.1%
     - 3.0%
     - 5.0%
   * - Static IR drop
     - 1.50%
     - not measured
     - 0.96%
     - 0.96%
     - 1.00% VDD, 1.09% VSS
   * - Electrical (slew)
     - pass
     - not measured
     - 54 pins on the ``scan_en`` tree
     - pass
     - pass

The insertion and skew figures are the own clock check's. The cross-ratio
figure now includes the gate clock pins that capture enables from
``clk_half`` (48 of them).

Power by part and register group, L11 against P9
------------------------------------------------

Both from the instance table of each run's power check (typical corner,
workload activity), with the baseline's method: each instance classed by
tracing the routed netlist from the clock multiplexer, and the clock-pin
share of the flops from a second session in which every flop's D, QN, SI
and SE toggle 0 times with their duty kept. A new session on P9 with that
recipe gave all 191,588 rows of P9's table with a largest difference of 0,
and in both runs the instance total plus the stated 30 mW equals
``power_mw`` (86.681 and 78.169 mW). The P9 figures come from its partial
sign-off run above; the SRAM figures rest on the typical-only macro views.

.. list-table:: Cells and SRAM (mW)
   :header-rows: 1

   * - Part
     - L11
     - P9
   * - Flops (12,821 on L11, 12,837 on P9)
     - 14.769
     - 8.462
   * - of which clock-pin power
     - 13.336
     - 6.820
   * - Clock tree leaf buffers (318, 460)
     - 5.928
     - 3.195
   * - Upper tree, root buffer and multiplexer (58, 157)
     - 1.085
     - 1.383
   * - Clock gates: 72 instantiated, 18 inferred, 2 divider gates
     - 0.035 (no instantiated gates)
     - 0.093
   * - Hold buffers (5,030, 5,333)
     - 0.644
     - 0.696
   * - Repair buffers (6,856, 6,411)
     - 2.212
     - 2.118
   * - Port buffers
     - 0.437
     - 0.436
   * - Other logic
     - 2.499
     - 2.618
   * - Cells
     - 27.609
     - 18.999
   * - SRAM Liberty power
     - 29.072
     - 29.170
   * - ``power_mw`` (with the stated 30 mW)
     - 86.681
     - 78.169

The cells lost 8.6 mW, 31% of their 27.6 mW, against the 5.6 mW (20%) of
the goal. The SRAM figure moved by 0.1 mW with the activity at its pins.

.. list-table:: Register groups (mW); leaf buffer power split evenly over the pins that each buffer drives
   :header-rows: 1

   * - Group
     - Flops
     - Gates
     - Flops L11
     - Flops P9
     - Leaf buffers L11
     - Leaf buffers P9
   * - ``u_wcomb.ent_hash``
     - 1,024
     - 16
     - 1.332
     - 0.035
     - 0.572
     - 0.019
   * - ``u_rob.successor``
     - 896
     - 16
     - 1.158
     - 0.014
     - 0.473
     - 0.007
   * - ``u_wcomb.wr_line_addr``
     - 736
     - 16
     - 0.992
     - 0.108
     - 0.411
     - 0.016
   * - ``u_wcomb.rd_line_addr``
     - 736
     - 16
     - 0.967
     - 0.112
     - 0.406
     - 0.015
   * - ``u_packer.store`` (half)
     - 1,024
     - 8
     - 0.764
     - 0.297
     - 0.286
     - 0.078
   * - ``u_unpacker.line_data`` (half, not gated)
     - 1,024
     - 0
     - 0.760
     - 0.772
     - 0.276
     - 0.267
   * - ``u_wcomb`` ``ent_lines``, ``ent_read``, ``ent_done``, ``ent_drop``
     - 1,280
     - the 16 entry gates
     - 1.676
     - 0.045
     - 0.691
     - 0.025

The line address and slot store flops lost their hold multiplexers, so
their D pins follow the shared bus while the clock is off (the D toggle
rate of a ``wr_line_addr`` flop rose from 6.7e5 to 2.55e8 per second).
That data power, about 0.1 mW on each line address group and 0.18 mW on
the store, is why their flop power stays above their clock-pin power. P9
has 16 more flops than L11, all in ``u_ingress.chan_en_q`` (32 against
16), whose RTL did not change. Its upper 16 bits are read only where the
channel number is checked against the 16 channels first, so they never
reach an output; synthesis of release 1.0 removed them and synthesis of the
gated RTL keeps them. The RTL stays frozen, so they stay.

Not measured or left open
-------------------------

- P9 is the layout of release 1.1. Its whole run R5 repeated every figure
  of P9's partial run and passed every own check, and the release run R6
  and the hand-off run H4 ran on it (*Release 1.1*). Both end on the
  'tool:' row of the sign-off simulation alone, as in release 1.0.1.
- P3 and P5 are kept above as they were measured: P3 held the placed cell
  count but not the cell area (0.5% over) and failed the slew check on
  ``scan_en``; P5 passed that check but placed 941 cells more than release
  1.0.1, in 1.5% more cell area.
- The mutant check on the gated RTL caught 29 of 30 and 19 of 20 (28 of
  30 in a release run, which does not count the extra bench). A new
  survivor, 24, holds ``ent_done`` of channel 12 when an entry is reused.
  Before gating the same condition was one expression for every channel, so
  a mutant hit all sixteen. The testbench is locked, so no test was added.
  Mutants that widen an enable are proved equivalent by the check.
- The capture mode (``test_mode`` at 1, ``scan_en`` at 0) is neither
  constrained nor simulated.
- The half and quarter domains keep their enable multiplexers apart from
  the slot store. The other half-domain groups load in most cycles.
