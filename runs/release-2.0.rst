Release 2.0
===========

Release 2.0 of ``cxb`` is built from commit 8447876, tagged ``v2.0``, on
layout V2, from synthesis on. Layout V2 is layout V1 with an M5 strap pair
at every row end beside a macro, added after the clock tree, so the cells
and the tree are V1's. The whole run R15, the release run S15 and the
hand-off run H10 ran one after the other from one clean checkout of that
commit, with ``build/`` a fresh folder outside it. The RTL, testbench and
sign-off configuration of 8447876 are those of d602515 and fff97fd, on
which layout V1 was signed off and handed off first (R13 and H8 on
d602515, R14, S14 and H9 on fff97fd, tagged ``v2.0-v1``, section "Layout
V1"). Between fff97fd and 8447876 only the supply grid step, the
floorplan check, documents and proofs outside the flow changed.

Changes from release 1.3
------------------------

- The root hold lasts from a root reset to the next half edge, so a root
  reset inside a half cycle that a disagreeing ``div_sync`` pulse lengthens
  stops the packer (*Root reset in a lengthened half cycle*).
- Packer bank reads wait for the last two root cycles of a half cycle. In a
  lengthened half cycle they had overwritten write data that the packer
  still held, on releases 1.2 and 1.3 too.
- STATUS bit 4 (``credit_overflow``) and ID 0xCB03_00NN in the RTL, in the
  credit unit ``cxb_m2s_credits``, with its flops in the scan chains.
  *Interface*, "Credits and ready", fixes the half edges at which returns
  and messages are counted.
- Review findings G6 to G8 of *Design review*, "Release 2.0 change review",
  fixed, with bench cases for G6 and G7.
- Bench: ``reset_slip`` and ``reset_slip_burst`` in the default and
  sign-off lists, the credit checks of release 1.3 with the counting rule,
  and checks for the mutant survivors (*Testbench for the surviving
  mutants*, "Release 2.0").
- Pipeline model with the lengthened half cycle and a root reset in it;
  mutant 102 proof with the read-issue rule as a lemma.
- Spare groups after the clock tree, SRAM clock lines, a north ``VSS``
  strap, the twin layout without spares and ``make spare-cost`` (*Spare
  placement*), and the capture check through the chains (*Capture through
  the chains*).
- An M5 strap pair at every row end beside a macro, which removes the
  spare groups' drop cost (section "Layout V2").

Layout V2
---------

On layout V1 the worst points of both rails were at rail ends. The rows
beside a macro stop at its 2 um keep-out, and with the M5 pairs every
5.4 um a row end could lie up to 5.2 um past the last pair, fed along M1
and M2 alone. The worst ``VDD`` point (7.72 mV) was the east end of a row
west of the read-line macro ``u_rob.u_line1a``, where the tree buffer
``clkbuf_3_3__f__014428_`` stands 3.5 um from the strap at x = 40.4 um, and
the next seven worst places on ``VDD`` were row ends as well.
The spare groups' cost of 0.07 points lay in those last 3.5 um of rail.

Every row end beside a macro that lies more than 1.5 um from the M5 pairs
now has a pair of its own, 0.36 um inside a west end or 0.55 um inside an
east end, 13 pairs in all (``flow/row_end_straps.tcl``). The supply grid
is built again with them when global routing starts, after the clock tree
and before the spare groups, so the placement, the tree and the spare
groups are V1's, and only the routing differs. The same rebuild on V1's
tree database gave the grid of the floorplan stage with the extra pairs
exactly, shape for shape. An earlier trial that added the pairs at the
floorplan stage moved the global placement (placement reads the routing
capacity), and its spare groups then left a point of the core 28.5 um from
the nearest group, over the 25 um allowed, so it was not kept.

The floorplan check on the layout after global routing fails a row end
beside a macro without a ``VDD`` and a ``VSS`` strap within 1.5 um. On V1's
layout it fails with 7,816 such row ends, and on V2's it passes with none.

.. list-table::
   :header-rows: 1

   * - Figure
     - V1 (R14)
     - V2 (R15)
   * - Worst ``VDD`` drop
     - 7.72 mV (1.10%), tree buffer at a row end
     - 5.20 mV (0.74%), at the address macro
   * - Worst ``VSS`` drop
     - 6.25 mV (0.89%)
     - 5.29 mV (0.76%), at the address macro
   * - Spare cost, ``VDD`` and ``VSS`` drop (points)
     - +0.07 (fail), +0.00
     - -0.00, -0.00
   * - Spare cost, clock figures (ps)
     - within +0.6
     - within +2.2 (half insertion)
   * - Global routing overflow
     - 480 tracks, no edge short
     - 797 tracks, no edge short
   * - Detailed routing
     - 7 passes to 0 violations
     - 29 passes to 0 violations

Drop maps from sign-off's drop group (``make drop-map``), V1 first, then V2,
with the same colour scale:

.. image:: ../doc/drop_release_2.0_v1.png

.. image:: ../doc/drop_row_end_straps.png

Whole run R15
-------------

``make signoff SIGNOFF_ARGS=--record`` on commit 8447876 took 123 minutes
(17:06 to 19:09 UTC), beside proof runs outside the flow. The clock audit
alone took 92 minutes. make ended with exit 0, and the sign-off ended open
on the 'tool:' divsync row alone, as on V1::

    SIGNOFF OPEN cxb (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  gatesim      23 of 24 items passed, 2458 s
            fail final/test=divsync: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors in run divsync, after: ERROR slot 4032 (3763528): test mode: reg_ack 0 reg_rdata 00000000 at scan edge 5, expected the ID read acknowledged; ...
    PASS  ir           2 of 2 items passed, 2797 s
    PASS  clocks       21 of 21 items passed, 5506 s

    drop/VDD 0.74257 % (at most 3), 5.2 mV at u_wcomb.u_addr.u_ram (143.252, 232.32)
    drop/VSS 0.75629 % (at most 3), 5.29 mV at u_wcomb.u_addr.u_ram (143.252, 231.936)

The 'tool:' divsync row was tried again with sign-off 1.6d, and fails at
the same scan edge. ``--record`` rewrote ``runs/signoff.csv`` with R15's
figures, which the record commit after the runs holds.

The mutant draws gave the figures and survivors of R13 and R14: configured
30 of 30 and 19 of 20 (survivor 102), seed 2 29 of 30 and 18 of 20
(survivors 21, 103, 106), seed 4 27 of 30 and 19 of 20 (survivors 10, 14,
28, 96). Every draw meets the bars of 26 of 30 and 14 of 20. Survivors 102,
103, 106 and 28 now have proofs at 16 and 32 channels (*Testbench for the
surviving mutants*, "After release 2.0", and *Mutant 102 proof*); 14 has a
proof attempt that does not finish, and 10 and 21 have reasons only.

Own checks on layout V2:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Every testbench run, from a zero and from two random starts
     - 28 passed
   * - ``make checks``
     - 7 passed: clocks, SLVT 2.4% of 78,223 cells, utilization 53.6%,
       latency 9 and 9, scan shift (16 chains of 801 to 802 flops, 12,826
       flops), capture (64 patterns, 820,864 bits, none differ), four-state
   * - ``make equiv-final``
     - EQUIVALENT
   * - Routed netlist, four-state, ``divsync``, ``latency``, ``reset_slip``,
       ``reset_slip_burst``
     - pass
   * - ``make risk-paths``
     - setup and hold slack (ps): line split 346.4 and 93.7, packer read 213.0 and
       88.8, configuration fan-out 383.8 and 81.8
   * - ``make spare-cost``
     - pass: drop -0.00 points on both rails, clock figures within +2.2 ps

::

    spare cost: clk_half insertion         277.30 ps with spares,   275.10 ps without, +2.20 (at most +3.0) PASS
    spare cost: VDD drop                     0.74 % with spares,     0.74 % without, -0.00 (at most +0.05) PASS
    spare cost: VSS drop                     0.76 % with spares,     0.76 % without, -0.00 (at most +0.05) PASS

Release run S15
---------------

Then ``signoff run signoff/cxb.toml --release --out build/signoff/release
-j 10`` on R15's layout, from the same checkout, 73 minutes (19:09 to 20:22
UTC), beside a CI run::

    SIGNOFF FAIL cxb (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  gatesim      23 of 24 items passed, 2316 s
            fail final/test=divsync: ... test mode: reg_ack 0 reg_rdata 00000000 at scan edge 5, expected the ID read acknowledged; ...
    PASS  clocks       21 of 21 items passed, 4362 s
    PASS  record       19 of 19 items passed, 0 s

A release allows nothing open, so the divsync row fails here, as in S14 and
in the release runs of releases 1.2 and 1.3. It is the only failure, and
the record check passed against R15's figures. Release 2.0 is handed off
**not signed off**, with that one row open.

Hand-off run H10
----------------

``make handoff`` on R15's layout, from the same checkout after the release
run, 20 minutes (20:22 to 20:42 UTC), ended PASS::

    check-handoff: 144 setup and clock-to-output figures at 49 sample ports and two corners, largest gap 0.6 ps (limit 3); hold figures up to 6.2 ps apart
    check-handoff: standalone SDCs, 42 port groups in 3 modes and two corners, largest slack gap 0.00 ps (limit 1)
    check-handoff: PASS

The hold gap is again at ``cxl_s2m_valid`` at the slow corner (view
156.1 ps, open timer 149.9 ps; 124.5 against 121.9 ps at the fast corner),
with the view asking for the longer hold, and was not traced. The
integration notes' insertion, view latency, port margin, power and drop
figures are now those of H10 and R15.

Before and after
----------------

Release 1.2's figures are from its whole run R7 and release 1.3's from R11
(*Release 1.3*). Clock figures are the project's clock check at the slow
corner with each layout's parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (I4)
     - Release 1.3 (M3)
     - Release 2.0, V1 (R14)
     - Release 2.0, V2 (R15)
   * - Setup slack, slow corner (ps)
     - +118.2
     - +67.1
     - +72.7
     - +82.9
   * - Hold slack, every mode and corner (ps)
     - +18.1
     - +17.5
     - +18.5
     - +18.8
   * - Insertion root, half, quarter (ps)
     - 292, 282, 267
     - 292, 282, 272
     - 292, 274, 272
     - 293, 277, 274
   * - Skew root, half, quarter (ps)
     - 32, 31, 6
     - 32, 31, 12
     - 34, 18, 5
     - 33, 18, 5
   * - Cross-ratio skew root-half, root-quarter (ps)
     - 40, 21
     - 40, 21
     - 31, 14
     - 31, 11
   * - Static drop ``VDD``, ``VSS``
     - 1.09%, 1.30%
     - 1.09%, 1.30%
     - 1.10%, 0.89%
     - 0.74%, 0.76%
   * - Power (mW)
     - 77.87
     - 77.84
     - 78.35
     - 78.35
   * - Cells synthesized, placed
     - 63,531, 77,553
     - 63,531, 77,553
     - 64,037, 78,256
     - 64,037, 78,223
   * - Mutants, configured draw
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
     - 99.6%, 99.5%
     - 99.6%, 99.5%

Not held or left open
---------------------

- Setup slack is +82.9 ps, above release 1.3's +67.1 ps and V1's +72.7 ps
  but short of release 1.2's +118.2 ps. The layouts of *Spare placement*
  on release 1.2's RTL reached +94.9 ps. On V1 the worst paths ran from the
  ingress's free count to ``ilk_rx_xoff`` (+72.7 ps) and from the write
  combiner's ``next_wr_hot`` to the packer's write candidate registers
  (+83.6 ps); on V2 the latter are the worst (+82.9 ps, ``next_wr_hot[70]``
  to ``wr_next_q[4]``). Why these paths are slower than on release 1.2 was
  not traced.
- The root insertion is 293 ps against release 1.2's 292, the quarter
  insertion 274 ps against 267, and root skew 33 ps against 32. Power is
  78.35 mW against 77.87 (goal 81.0). All are within their limits.
- The divsync row of the sign-off simulation stays open as a fault of that
  simulation ('tool:' row of ``signoff/pending``), and ``make
  gatesim-final`` and ``make equiv-final`` stand in for it.

Layout V1
---------

Layout V1 is release 2.0's first build, with the grid of the floorplan
stage alone. Its runs are kept here as they were made.

Whole run R13
~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record``, 105 minutes: synthesis, layout V1
and its twin without spares in 8 minutes, the sign-off run 83 minutes (its
clock audit alone 81), with the seed-2 and seed-4 mutant draws and the two
drop runs of the spare cost one after the other beside it, then the own
checks in 14 minutes. make ended with exit 2, because of the spare cost
below. It ended open on the 'tool:' divsync row alone, as releases 1.2
and 1.3 did::

    SIGNOFF OPEN cxb (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  gatesim      23 of 24 items passed, 2094 s
            fail final/test=divsync: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors in run divsync, after: ERROR slot 4032 (3763528): test mode: reg_ack 0 reg_rdata 00000000 at scan edge 5, expected the ID read acknowledged; ...
    PASS  clocks       21 of 21 items passed, 4878 s
    PASS  goals        6 of 6 items passed, 0 s

The record check was not applicable, since ``--record`` wrote the figures
(``runs/signoff.csv``). The rows of release 1.3's own configuration, which
is no longer in this checkout, were taken out of that file.

Mutant draws of R13, all on the same bench:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - Configured
     - 30 of 30
     - 19 of 20
     - 102 (proved unobservable at 16 channels, *Mutant 102 proof*)
   * - Seed 2
     - 29 of 30
     - 18 of 20
     - 21, 103, 106
   * - Seed 4
     - 27 of 30
     - 19 of 20
     - 10, 14, 28, 96 (96 is mutant 102)

Seed 2's survivors 21, 103 and 106 are the changes numbered 20, 103 and 106
in release 1.3's draw, and seed 4's 10, 14 and 28 are release 1.2's 10, 13
and 27. They have reasons read from the RTL and probes, but no test that
catches them and no proof (*Testbench for the surviving mutants*, "Release
2.0"). Seed 4's survivors 1, 4 and 23 of release 1.2 are now caught.

Own checks on layout V1:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Every testbench run, from a zero and from two random starts
     - 28 passed
   * - ``make checks``
     - 7 passed: clocks, SLVT 2.4%, utilization 53.6%, latency 9 and 9,
       scan shift (16 chains of 801 to 802 flops, 12,826 flops, the
       credit unit's among them), capture (64 patterns, 820,864 bits, none
       differ), four-state
   * - ``make equiv-final``
     - EQUIVALENT
   * - Routed netlist, four-state, ``divsync``, ``latency``, ``reset_slip``,
       ``reset_slip_burst``
     - pass
   * - ``make risk-paths``
     - setup and hold slack (ps): line split 363.7 and 95.8, packer read 212.0 and
       87.7, configuration fan-out 379.9 and 82.2
   * - ``make spare-cost``
     - FAIL on the ``VDD`` drop (+0.07 points against at most +0.05);
       every clock figure within +0.6 ps, ``VSS`` drop +0.00 points

Whole run R14 and release run S14
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff SIGNOFF_ARGS=--record`` on commit fff97fd took 120 minutes
(10:19 to 12:19 UTC), beside other short runs. Every sign-off figure
equals R13's, as do the mutant draws with their survivors, the own checks
and the spare cost, and ``runs/signoff.csv`` was rewritten without a
change. make ended with exit 2 on the spare cost again::

    SIGNOFF OPEN cxb (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  gatesim      23 of 24 items passed, 2681 s
            fail final/test=divsync: ... test mode: reg_ack 0 reg_rdata 00000000 at scan edge 5, expected the ID read acknowledged; ...
    PASS  clocks       21 of 21 items passed, 5496 s
    spare cost: VDD drop                     1.10 % with spares,     1.03 % without, +0.07 (at most +0.05) FAIL

The 'tool:' divsync row was tried again in R14 with sign-off 1.6d, and
fails at the same scan edge.

Then ``signoff run signoff/cxb.toml --release --out build/signoff/release
-j 10`` on R14's layout, from the same checkout, 66 minutes (14:04 to
15:10 UTC), with nothing else running::

    SIGNOFF FAIL cxb (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  gatesim      23 of 24 items passed, 1904 s
            fail final/test=divsync: ... test mode: reg_ack 0 reg_rdata 00000000 at scan edge 5, expected the ID read acknowledged; ...
    PASS  clocks       21 of 21 items passed, 3935 s
    PASS  record       19 of 19 items passed, 0 s

A release allows nothing open, so the divsync row fails here, as in the
release runs of releases 1.2 and 1.3. It is the only failure, and the
record check passed against R14's figures. Release 2.0 is handed off
**not signed off**, with that one row open.

What V1 left open
~~~~~~~~~~~~~~~~~

- On V1, setup slack was +72.7 ps, above release 1.3's +67.1 ps but well short of
  release 1.2's +118.2 ps. The layouts of *Spare placement* on release
  1.2's RTL reached +94.9 ps, so about 20 ps of the loss came with release
  2.0's RTL and its new layout, and was not traced.
- Root skew is 34 ps against release 1.2's 32, the quarter insertion
  272 ps against 267, the ``VDD`` drop 1.10% against 1.09%, and power
  78.35 mW against 77.87 (goal 81.0). All are within their limits.
- The spare groups cost the ``VDD`` drop 0.07 points (1.10% against 1.03%
  without them), over the 0.05 that *Specification*, "Spare cells", allows,
  and stand in ``signoff/pending`` under ``spare-cost``. Both layouts peak at
  the same tree buffer, ``clkbuf_3_3__f__014428_`` at (43.9, 54.8) um, with
  7.72 mV against 7.23 mV. The drop reports of R13 were read after the
  run. The buffer and its neighbour ``clkbuf_leaf_85__014428_`` have the
  same place and orientation in both layouts, at the east end of a row
  beside a macro, fed along the rail from the strap at x = 40.4 um. Within
  10 um of the buffer the instances draw 0.176 mW against 0.175, and the
  rail at the strap is 0.06 mV higher with the spares. The extra drop lies
  in the last 3.5 um of rail, 3.38 mV against 2.83, where the buffer
  itself draws 3.5% more (19.96 against 19.28 uW) and the rail's nodes of
  the drop analysis sit 0.072 um apart between the layouts. What moves
  those nodes was not settled. Every clock figure is within +0.6 ps of the
  twin's, and the ``VSS`` drop is equal. R14 gave the same figures.
- The divsync row of the sign-off simulation stays open as a fault of that
  simulation ('tool:' row of ``signoff/pending``), and ``make
  gatesim-final`` and ``make equiv-final`` stand in for it.

Hand-off run H8
~~~~~~~~~~~~~~~

``make handoff`` on layout V1, from the same checkout, about 14 minutes
beside R13's own checks and a CI run, ended PASS::

    check-handoff: 144 setup and clock-to-output figures at 49 sample ports and two corners, largest gap 0.7 ps (limit 3); hold figures up to 6.2 ps apart
    check-handoff: standalone SDCs, 42 port groups in 3 modes and two corners, largest slack gap 0.00 ps (limit 1)
    check-handoff: PASS

The hold figures are the hold times that the views require at an input,
against those the open timer gives on the routed netlist. They were
0.5 ps apart in release 1.3's H7 and are up to 6.2 ps apart here, and the
check lists them without judging them. The 6.2 ps are at the input
``cxl_s2m_valid`` at the slow corner (view 153.9 ps, open timer 147.7 ps),
and the same port differs by 2.6 ps at the fast corner (122.7 against
120.1 ps). The view asks for the longer hold, so it is the more cautious
of the two, as on release 1.1's layout L10, where the same port's gap came
from one AO32 delay that the two timers compute differently. The path was
not traced on layout V1. The open timer's latency and port margin reports
of H8 are now in the integration notes.

Hand-off run H9
~~~~~~~~~~~~~~~

``make handoff`` on R14's layout, from the same checkout after the release
run, 18 minutes (15:23 to 15:41 UTC), ended PASS with the same lines as
H8::

    check-handoff: 144 setup and clock-to-output figures at 49 sample ports and two corners, largest gap 0.7 ps (limit 3); hold figures up to 6.2 ps apart
    check-handoff: standalone SDCs, 42 port groups in 3 modes and two corners, largest slack gap 0.00 ps (limit 1)
    check-handoff: PASS

Its timing views, abstract, power report and the open timer's latency and
port margin reports are byte for byte those of H8, so the integration
notes' tables from H8 hold for H9. The GDS file is not byte for byte H8's, and
the two were not compared further.
