Release 1.3
===========

Release 1.3 of ``cxb`` is to be commit d4e57a1. It is the metal-only
change of *Metal-only change of release 1.3* on release 1.2's layout I4.
The whole run R9, the release run R10 and the hand-off run H6 were started
from one clean checkout of that commit, with ``build/`` a fresh folder
outside it. R9 rebuilt release 1.2 from synthesis, and its final DEF and
netlist equal release 1.2's (R7) byte for byte, and then the change, whose
DEF, netlist and patched synthesis equal those of layout M3. **R9's two
sign-off runs were killed by the machine's out-of-memory handler** 28
minutes in, so the release is not tagged: four sign-off processes ran at
once (both configurations of R9, its second mutant draw, and R10) beside
the hand-off, and two of them held 9.5 and 6.7 GB when they were killed.
The whole run must be repeated with the release run started only after
R9's sign-off runs have ended. The checkout had no locked files beside it,
so the lock comparison reported itself not applicable; ``signoff lock`` in
the project's own checkout passes.

Changes from release 1.2
------------------------

- STATUS bit 4, ``credit_overflow``, and ID 0xCB02_00NN, as patches to the
  RTL and the testbench in ``eco/`` (*Release 1.3 testbench*).
- The change is made by ``make eco-layout`` on release 1.2's routed
  database: 85 pin connections on 32 spare cells of 7 groups, 53 nets routed
  again with every other net held, no cell added, removed or moved
  (*Metal-only change of release 1.3*).
- Its own configuration ``signoff/cxb_eco.toml`` with the same limits, a
  frozen table and goals; ``make signoff`` runs both configurations and the
  own checks of both layouts, and ``make handoff`` writes the changed
  layout's views.
- ``make formal-m102`` proves mutant 102 unobservable at 16 channels
  (*Mutant 102 proof*).

Whole run R9
------------

``make signoff SIGNOFF_ARGS=--record``, 42 minutes. Release 1.2's sign-off
run had passed placement, size, design, structure, grid, equivalence and
crossings, and release 1.3's placement, size, structure, grid and design,
when both were killed; make went on to the own checks, and ended with exit
2. The second mutant draw of release 1.3 (seed 2) ran to its end::

    PASS  mutants      2 of 2 items passed, 726 s
            note: survivor 20 (all): ../build/eco/src/rtl/cxb_rob.sv:293: bit 4 of a constant inverted ...
            note: survivor 103 (control): ../build/eco/src/rtl/cxb_wcomb.sv:280: '~alloc_read' stuck at 1 ...
            note: survivor 105 (control): ../build/eco/src/rtl/cxb_egress.sv:177: u_clkgen.u_rst_root.u_sync.q stuck at 1 ...

Its mutant 23, ``u_packer.req_over`` inverted in the new logic, was caught
by the ``reset_qtr`` run. The three survivors are in release 1.2's logic.

Own checks, all on the layouts that R9 rebuilt:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 (I4)
     - Release 1.3 (M3)
   * - ``make checks`` (clocks, SLVT, utilization, latency, scan, four-state)
     - 6 passed, 0 failed
     - 6 passed, 0 failed
   * - Equivalence with the RTL
     - ``make equiv-final``: EQUIVALENT
     - ``make eco-equiv-synth``: EQUIVALENT; ``make eco-equiv-final``:
       INCONCLUSIVE (exit 2), the pending row
   * - Routed netlist, four-state, divsync and latency runs
     - pass, pass
     - pass, pass
   * - Risk paths, setup and hold (ps)
     - 372.7/78.2, 130.1/80.0, 413.3/61.8
     - 372.7/78.2, 130.1/80.0, 404.5/66.0

The whole sign-off of release 1.3's configuration that stands in the table
below is run E1: ``signoff run signoff/cxb_eco.toml --record`` on layout M3
in the project's own checkout at commit 52e725a, whose RTL, testbench,
patches, scripts and configuration equal d4e57a1's, and whose figures
d4e57a1 records in ``runs/signoff.csv`` (93 minutes)::

    SIGNOFF OPEN cxb_eco (not signed off): 28 passed; open: gatesim; not applicable: antenna, rebuilt, levels, faults, record
    OPEN  gatesim      23 of 24 items passed, 1964 s
            fail final/test=divsync: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors in run divsync ...
    PASS  frozen       11 of 11 items passed, 333 s
    PASS  goals        10 of 10 items passed, 0 s

Release 1.2's configuration was last run whole in R7, on the layout that R9
rebuilt byte for byte.

Release run R10
---------------

``signoff run signoff/cxb_eco.toml --release`` on R9's changed layout, 94
minutes, ran to its end beside R9::

    SIGNOFF FAIL cxb_eco (not signed off): 28 passed; failed: gatesim; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  frozen       11 of 11 items passed, 524 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

A release allows nothing open, so the divsync row fails here as in release
1.2's R8. It is the only failure, and the record check passed against the
figures of E1. With one bench for both kinds of run, the mutant figures
equal E1's (30 of 30 and 19 of 20).

Hand-off run H6
---------------

``make handoff`` on the changed layout, 19 minutes, ended PASS::

    check-handoff: 144 setup and clock-to-output figures at 49 sample ports and two corners, largest gap 0.4 ps (limit 3); hold figures up to 0.5 ps apart
    check-handoff: standalone SDCs, 42 port groups in 3 modes and two corners, largest slack gap 0.00 ps (limit 1)
    check-handoff: PASS

Against release 1.2's views (H5), the timing views differ only in the
quarter clock's latest latency (272.5 in place of 267.0 ps at the slow
corner, 189.3 in place of 185.4 ps at the fast one, at ``spare_09_flop``),
and the vectorless power by 0.011 mW (49.118 mW).

Before and after
----------------

Release 1.2 from R7, release 1.3 from E1 and the own checks of R9:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (R7)
     - Release 1.3
   * - ``power_mw`` (goal at most 81.0)
     - 77.87
     - 77.84
   * - Setup slack, slow corner
     - +118.2 ps
     - +67.1 ps (new path into ``credit_overflow``)
   * - Hold slack, worst mode and corner
     - +18.1 ps (shift and capture, fast)
     - +17.5 ps (shift and capture, fast); +19.3 ps functional
   * - Clock insertion root, half, quarter
     - 292, 282, 267 ps
     - 292, 282, 272 ps
   * - Skew within a domain; across ratios
     - 32, 31, 6 ps; 40, 21 ps
     - 32, 31, 12 ps; 40, 21 ps and 5 ps half to quarter
   * - Static IR drop, ``VSS`` and ``VDD``
     - 1.30%, 1.09%
     - 1.30%, 1.09%
   * - SLVT share
     - 4.9%
     - 4.9%
   * - Placed cells, cell area
     - 77,553, 11,260.9 um2
     - 77,553, 11,260.8 um2 (32 spare cells in use)
   * - Wire length
     - 755,345 um
     - 756,130 um
   * - Mutants, whole draw and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (configured draw); seed 2: passes, new-logic mutant caught
   * - Coverage, lines and branches
     - 99.6%, 99.5%
     - 99.6%, 99.5%
   * - Frozen: cells added, removed, moved; nets routed again
     - none
     - 0, 0, 0; 53 (at most 53)

Throughput and latency are unchanged (31.49 and 28.80 GB/s, 9 and 9 root
cycles), and so are the outline, the die area and the pins.
