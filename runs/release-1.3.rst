Release 1.3
===========

Release 1.3 of ``cxb`` is commit d4e57a1, marked by the annotated tag
``v1.3``. It is the metal-only change of *Metal-only change of release 1.3*
on release 1.2's layout I4. The whole run R11, the release run R12 and the
hand-off run H7 ran from one clean checkout of that commit, with ``build/``
a fresh folder outside it, on a machine whose build folders were empty. R11
rebuilt release 1.2 from synthesis and then the change, and ran the two
sign-off configurations and the seed-2 mutant draw side by side, with
nothing else running. The release run was started once R11's sign-off runs
had ended, and the hand-off beside R11's last audits. The checkout had no
locked files beside it, so the lock comparison reported itself not
applicable; ``signoff lock`` in the project's own checkout passes.

The sign-off record that R11 wrote (``--record``) is byte for byte the
``runs/signoff.csv`` of d4e57a1, so every recorded figure of both
configurations equals that of release 1.2's whole run R7 and of the
change's whole run E1. The first 16 hex digits of the SHA-256 of R11's
results, for later rebuilds to compare:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.2
     - Release 1.3
   * - Synthesized netlist
     - ``0b7f9c51dc37d21c``
     - ``16dec39d38c8b82c`` (patched RTL)
   * - Final DEF
     - ``71b88b434e6f57df``
     - ``1346948ffe3b14b7``
   * - Final netlist
     - ``9b7accec4e8d615e``
     - ``ea0438e81b4d8f59``

An earlier attempt from a clean checkout of the same commit (whole run R9,
release run R10, hand-off H6) rebuilt the same layouts, but R9's two
sign-off runs were killed by the machine's out-of-memory handler 28 minutes
in, because R10 and the second mutant draw ran beside them. R10 failed on
the 'tool:' divsync row alone, with 28 checks passed, and H6 passed.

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

Whole run R11
-------------

``make signoff SIGNOFF_ARGS=--record``, 135 minutes with both layouts, of
which about 10 were release 1.2's synthesis and layout and 100 the two
sign-off runs side by side. Both configurations ended open on their
'tool:' divsync row alone::

    SIGNOFF OPEN cxb (not signed off): 26 passed; open: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN cxb_eco (not signed off): 27 passed; open: gatesim; not applicable: lock, antenna, rebuilt, levels, faults, record
    OPEN  gatesim      23 of 24 items passed, 2476 s
            fail final/test=divsync: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors in run divsync, after: ERROR slot 1256 (1298440): test mode: reg_ack 0 reg_rdata 00000000 at scan edge 5, expected the ID read acknowledged; ...
    PASS  frozen       11 of 11 items passed, 632 s
    PASS  goals        10 of 10 items passed, 0 s

The change's configuration counts one check fewer than E1 (28), which ran in
the project's own checkout, where the lock comparison passes. The divsync
row was tried again with sign-off 1.6d here and fails as before on both
netlists. The second mutant draw of release 1.3 (seed 2) passed, 29 of 30
over all modules and 17 of 20 in control logic (709 s). Its mutant 23,
``u_packer.req_over`` inverted in the new logic, was caught by the
``reset_qtr`` run. Its four survivors are in release 1.2's logic::

    note: survivor 20 (all): ../build/eco/src/rtl/cxb_rob.sv:293: bit 4 of a constant inverted ...
    note: survivor 103 (control): ../build/eco/src/rtl/cxb_wcomb.sv:280: '~alloc_read' stuck at 1 ...
    note: survivor 105 (control): ../build/eco/src/rtl/cxb_egress.sv:177: u_clkgen.u_rst_root.u_sync.q stuck at 1 ...
    note: survivor 106 (control): ../build/eco/src/rtl/cxb_packer.sv:433: '3'(i) < queue_count' stuck at 0 ...

Own checks, all on the layouts that R11 rebuilt:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.2 (I4)
     - Release 1.3 (M3)
   * - Every testbench run, two-state, from a zero and from two random starts
     - 28 passed
     - 28 passed
   * - ``make checks`` (clocks, SLVT, utilization, latency, scan, four-state)
     - 6 passed, 0 failed
     - 6 passed, 0 failed
   * - Equivalence with the RTL
     - ``make equiv-final``: EQUIVALENT
     - ``make eco-equiv-synth``: EQUIVALENT; ``make eco-equiv-final``:
       INCONCLUSIVE (exit 2, budget exhausted), the pending row
   * - Routed netlist, four-state, divsync and latency runs
     - pass, pass
     - pass, pass
   * - Risk paths, setup and hold (ps)
     - 372.7/78.2, 130.1/80.0, 413.3/61.8
     - 372.7/78.2, 130.1/80.0, 404.5/66.0

make ended with exit 2, because of the two open sign-off runs and the
undecided ``eco-equiv-final``.

Release run R12
---------------

``signoff run signoff/cxb_eco.toml --release -j 10`` on R11's changed
layout, started after R11's sign-off runs had ended, 53 minutes::

    SIGNOFF FAIL cxb_eco (not signed off): 28 passed; failed: gatesim; not applicable: lock, antenna, rebuilt, levels, faults
    FAIL  gatesim      23 of 24 items passed, 1751 s
            fail final/test=divsync: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors in run divsync ...
    PASS  frozen       11 of 11 items passed, 526 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s

A release allows nothing open, so the divsync row fails here as in release
1.2's R8 and in R10. It is the only failure, and the record check passed
against the figures that R11 wrote. With one bench for both kinds of run,
the mutant figures equal R11's (30 of 30 and 19 of 20). Release 1.3 is
handed off **not signed off**, with that one row open.

Hand-off run H7
---------------

``make handoff`` on the changed layout, 14 minutes, ended PASS::

    check-handoff: 144 setup and clock-to-output figures at 49 sample ports and two corners, largest gap 0.4 ps (limit 3); hold figures up to 0.5 ps apart
    check-handoff: standalone SDCs, 42 port groups in 3 modes and two corners, largest slack gap 0.00 ps (limit 1)
    check-handoff: PASS

The quarter clock's latencies and the vectorless power equal H6's. Against
release 1.2's views (H5), H6's timing views differed only in the quarter
clock's latest latency (272.5 in place of 267.0 ps at the slow corner, 189.3
in place of 185.4 ps at the fast one, at ``spare_09_flop``), and the
vectorless power by 0.011 mW (49.118 mW).

Before and after
----------------

Both releases from R11, whose recorded figures equal R7's and E1's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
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

Found after the release
-----------------------

The testbench runs of *Root reset in a lengthened half cycle* show a fault
of release 1.2's logic that release 1.3 keeps: a root reset inside a half
cycle that a disagreeing ``div_sync`` pulse lengthens does not stop the
packer from issuing a read or a write that the reset dropped. The integration
notes give the rule that avoids it.
