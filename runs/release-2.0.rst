Release 2.0
===========

Release 2.0 of ``cxb`` is built from commit d602515 on a new base layout,
layout V1, from synthesis on. Its sign-off was run twice, each time from one
clean checkout with ``build/`` a fresh folder outside it. The whole run R13
and the hand-off run H8 ran on commit d602515. The whole run R14, the
release run S14 and the hand-off run H9 ran on commit fff97fd, whose RTL,
scripts, testbench and sign-off configuration are those of d602515 (the
commits between change only documents, pictures, the figures file
``runs/signoff.csv`` and the reasons in ``signoff/pending``), and that
commit is tagged ``v2.0``.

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

Whole run R13
-------------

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
---------------------------------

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
     - Release 2.0 (V1)
   * - Setup slack, slow corner (ps)
     - +118.2
     - +67.1
     - +72.7
   * - Hold slack, every mode and corner (ps)
     - +18.1
     - +17.5
     - +18.5
   * - Insertion root, half, quarter (ps)
     - 292, 282, 267
     - 292, 282, 272
     - 292, 274, 272
   * - Skew root, half, quarter (ps)
     - 32, 31, 6
     - 32, 31, 12
     - 34, 18, 5
   * - Cross-ratio skew root-half, root-quarter (ps)
     - 40, 21
     - 40, 21
     - 31, 14
   * - Static drop ``VDD``, ``VSS``
     - 1.09%, 1.30%
     - 1.09%, 1.30%
     - 1.10%, 0.89%
   * - Power (mW)
     - 77.87
     - 77.84
     - 78.35
   * - Cells synthesized, placed
     - 63,531, 77,553
     - 63,531, 77,553
     - 64,037, 78,256
   * - Mutants, configured draw
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
     - 99.6%, 99.5%

Not held or left open
---------------------

- Setup slack is +72.7 ps, above release 1.3's +67.1 ps but well short of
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
---------------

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
---------------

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
