Release 1.2
===========

Release 1.2 of ``cxb`` is commit 6a82fee, marked by the annotated tag
``v1.2``. The whole run R7, the release run R8 and the hand-off run H5 ran
from one clean checkout of that commit, with ``build/`` a fresh folder
outside it and the Makefile's 8 threads, on one layout, which the whole run
rebuilt from synthesis. Its final DEF and netlist equal those of layout I4
(*Setup margin*) byte for byte. The checkout had no locked files beside it,
so the lock comparison reported itself not applicable; ``signoff lock`` in
the project's own checkout passes.

Changes from release 1.1
------------------------

- Setup is repaired to a margin of 55 ps in place of 5 ps (*Setup margin*).
- Synthesis gives the power-up rule outright, which removes the 16
  unobserved upper flops of ``u_ingress.chan_en_q`` (*Unobserved channel
  enable bits*). The RTL is unchanged.
- A third timed mode, ``capture``, with its constraints, sign-off mode, ECO
  pass and hand-off SDCs (*Capture mode*).
- 70 spare-cell groups of 16 cells, placed after global placement, counted
  and spaced by the floorplan check (*Spare cells*).
- The latency run holds the lone-burst write checks of the former extra
  bench run and paused write bursts on every reused ring slot (*Testbench
  for the surviving mutants*).
- The flow's reports follow the build folder that make is given.

Whole run R7
------------

``make signoff SIGNOFF_ARGS=--record``, 81 minutes with the layout::

    SIGNOFF OPEN cxb (not signed off): 26 passed; open: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  gatesim      23 of 24 items passed, 1807 s
            fail final/test=divsync: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors in run divsync, after: ERROR slot 1256 (1298440): test mode: reg_ack 0 reg_rdata 00000000 at scan edge 5, expected the ID read acknowledged; ...
    PASS  mutants      2 of 2 items passed
    PASS  goals        6 of 6 items passed, 0 s

The divsync row is the 'tool:' row of ``signoff/pending``, tried again with
sign-off 1.6d, and it fails as before. Setup slack is +118.2 ps at the slow
corner, hold +18.1 ps in the shift and capture modes and +19.3 ps in the
functional mode, all at the fast corner. ``power_mw`` is 77.869 (at most
81.0). The mutant check caught 30 of 30 mutants of the whole draw and 19 of
20 in control logic, with 102 surviving. The own checks ended ``6 passed,
0 failed``, ``make equiv-final`` ended EQUIVALENT, ``make gatesim-final``
passed for divsync and for the latency run, and ``make risk-paths`` gave
setup and hold slacks of 372.7 and 78.2 ps (line split), 130.1 and 80.0 ps
(packer read) and 413.3 and 61.8 ps (configuration fan-out).

Release run R8
--------------

``signoff run signoff/cxb.toml --release`` on R7's layout, 86 minutes::

    SIGNOFF FAIL cxb (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults

A release allows nothing open, so the divsync row fails here as in R6. It is
the only failure, and the record check passed. With one bench for both
kinds of run, the mutant figures equal R7's (30 of 30 and 19 of 20).
Release 1.2 is handed off **not signed off**, with that one row open.

Hand-off run H5
---------------

``make handoff`` on R7's layout, 22 minutes::

    check-handoff: 144 setup and clock-to-output figures at 49 sample ports and two corners, largest gap 0.4 ps (limit 3); hold figures up to 0.5 ps apart
    check-handoff: standalone SDCs, 42 port groups in 3 modes and two corners, largest slack gap 0.00 ps (limit 1)
    check-handoff: PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (R5)
     - Release 1.2 (R7)
   * - ``power_mw`` (cells, macros with stated SRAM power)
     - 78.2 (19.0, 59.2)
     - 77.9 (18.7, 59.1)
   * - Setup slack, slow corner
     - +36.2 ps
     - +118.2 ps
   * - Hold slack, worst mode and corner
     - +17.3 ps (shift, fast)
     - +18.1 ps (shift and capture, fast); +19.3 ps functional
   * - Clock insertion root, half, quarter
     - 290, 285, 281 ps
     - 292, 282, 267 ps
   * - Skew within a domain, across ratios
     - 26, 21, 3 ps; 21, 14 ps
     - 32, 31, 6 ps; 40, 21 ps
   * - Static IR drop
     - 1.09% (``VSS``), 1.00% (``VDD``)
     - 1.30% (``VSS``), 1.09% (``VDD``)
   * - SLVT share
     - 5.0%
     - 4.9%
   * - Synthesized cells
     - 63,925
     - 63,531
   * - Placed cells, without the spare cells
     - 77,539
     - 76,433 (77,553 with 1,120 spare cells)
   * - Cell area, without the spare cells
     - 11,245.2 um2
     - 11,144.6 um2 (11,260.9 with 116.3 um2 of spare cells)
   * - Mutants, whole draw and control (whole run; release run)
     - 29 of 30, 19 of 20; 28 of 30, 19 of 20
     - 30 of 30, 19 of 20; 30 of 30, 19 of 20
   * - Sign-off verdict of the whole run
     - OPEN, gatesim divsync
     - OPEN, gatesim divsync

Throughput and latency are unchanged (write 31.49 GB/s, read 28.80 GB/s, 9
and 9 root cycles), and so are the outline and the die area.

Not held or left open
---------------------

- Four figures of release 1.1 are not held, though each stays well within
  its limit: root insertion (292 ps against 290, limit 350), skew within the
  root and half domains (32 and 31 ps against 26 and 21, limit 80),
  cross-ratio skew (40 and 21 ps against 21 and 14, limit 80) and the drop
  on ``VSS`` (1.30% against 1.09%, limit 3%). Layout I3, the same flow
  without spare cells, measured 281, 275 and 271 ps of insertion, 26, 27 and
  6 ps of skew and 22 and 8 ps across ratios, so the spare groups cause the
  change: the fixed groups move the cells around them, the register clock
  gates and leaf buffers among them. The worst cross-ratio pair is the
  enable of the write-line clock gate of line 13 against its clock pin. The
  worst ``VSS`` point lies on the top row of a channel between two
  write-data macros (82.6, 247.9 um), fed only along the rail from the
  channel's straps, where P9 read 1.8 mV and I4 9.1 mV. Layout X1, with the
  groups left movable by the detailed placer, read 300 ps of root
  insertion, 35 ps of root skew and 33 ps across ratios, so that alone is no
  fix. Keeping the groups off the clock gates' and the tree's sites, or
  placing them after the tree, was not tried.
- Mutant 102 survives and is not proved equivalent (*Testbench for the
  surviving mutants*).
- The divsync row of the sign-off simulation stays open ('tool:'), with
  ``make gatesim-final`` and ``make equiv-final`` standing in.
- Capture patterns are not simulated through the chains; the own scan check
  covers shift only.
- No metal-only change has been made on the spare cells yet.
