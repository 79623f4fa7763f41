Release 1.1
===========

Release 1.1 of ``cxb`` is commit 60efc89, marked by the annotated tag
``v1.1``. It adds register clock gating for power (*Power recovery*) on the
frozen outline. The whole run R5, the release run R6 and the hand-off run
H4 all ran from one clean checkout of that commit, with ``build/`` a fresh
folder outside it and the Makefile's 8 threads, on one layout, which the
whole run rebuilt from synthesis. That layout is P9: before the runs, a
clean clone of the flow's last change (4f6ee46) had rebuilt P9's final DEF
and netlist byte for byte. The checkout lay outside the project's usual
place, so the sign-off's lock comparison had no locked files beside it and
reported itself not applicable. ``signoff lock`` in the project's own
checkout passes.

Changes from release 1.0.1
--------------------------

- 72 clock gates instantiated in the RTL through ``cxb_register_gate``: 64
  in the root domain (write combiner entry state and line addresses, one
  for each channel; reorder successors, one for each 8 tags) and 8 behind
  ``clk_half`` on the packer's slot store. The RTL freeze moved to 737cfa9
  (*Specification*, section "Register clock gating"; *Design review*,
  section "Register clock gating review").
- The scan chains take the flops of one clock source after another in
  windows of 10 um, and the ``scan_en`` tree of the gates' test enables is
  buffered and repaired for slew in the ECO stage's functional pass.
- Hold repair mends only the ends under its margin, now 22 ps (ECO aim
  21 ps), in place of 15 ps with padding of the ends that met it.
- ``[[goal]]`` ``power_mw`` at most 81.0 in ``signoff/cxb.toml``.

Whole run R5
------------

``make signoff SIGNOFF_ARGS=--record``, 69 minutes with the layout::

    SIGNOFF OPEN cxb (not signed off): 26 passed; open: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  gatesim      23 of 24 items passed, 1544 s
            fail final/test=divsync: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors in run divsync, after: ERROR slot 1256 (1298440): test mode: reg_ack 0 reg_rdata 00000000 at scan edge 5, ...
    PASS  mutants      2 of 2 items passed, 2200 s
    PASS  goals        6 of 6 items passed, 0 s

The divsync row is the 'tool:' row of ``signoff/pending``. It was tried
again with sign-off 1.6d, first on layout P5 with ``--only gatesim`` and
then in R5 and R6, and fails in the same way. The goals passed, among them
``power_mw`` 78.169 (at most 81). The mutant check caught 29 of 30 mutants
of the whole draw and 19 of 20 in control logic; 24 (``ent_done`` of
channel 12) and 102 survive. The own checks ended ``6 passed, 0 failed``
(clocks, SLVT, utilization, latency, scan shift through all 16 chains,
four-state), ``make equiv-final`` ended EQUIVALENT, ``make gatesim-final``
passed for divsync (2 s) and line_latency (3 s), all 13 bench runs and the
16 random-start runs passed, and ``make risk-paths`` gave setup and hold
slacks of 330.6 and 105.2 ps (line split), 168.6 and 75.3 ps (packer read)
and 397.7 and 78.0 ps (configuration fan-out). Every figure equals that of
P9's partial run. ``runs/signoff.csv`` changed in one row that the partial
run had not written: ``timed_endpoints`` 56,534 for 56,326.

Release run R6
--------------

``signoff run signoff/cxb.toml --release`` on R5's layout, 61 minutes::

    SIGNOFF FAIL cxb (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  gatesim      23 of 24 items passed, 1891 s

A release allows nothing open, so the divsync row fails here, as in R4 of
release 1.0.1. It is the only failure. The record check passed. It read the
checkout's ``runs/signoff.csv`` after R5 had rewritten it, and the
committed file differs from that only in ``timed_endpoints``, by 208 where
the check allows 1,130. Without the extra bench the mutant check caught 28
of 30 (22 and 24 survive) and 19 of 20. Release 1.1 is therefore handed off
**not signed off**, with that one row open.

Hand-off run H4
---------------

``make handoff`` on R5's layout, 15 minutes::

    check-handoff: 1779 budgeted ports, 1719 with arcs in both timing views; 60 have no timed path in the block (...)
    check-handoff: 144 setup and clock-to-output figures at 49 sample ports and two corners, largest gap 0.5 ps (limit 3); hold figures up to 6.0 ps apart
    check-handoff: standalone SDCs, 30 port groups in two modes and two corners, largest slack gap 0.00 ps (limit 1)
    check-handoff: PASS

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0.1 (R3)
     - Release 1.1 (R5)
   * - ``power_mw`` (cells, SRAM Liberty, stated SRAM)
     - 86.7 (27.6, 29.1, 30.0)
     - 78.2 (19.0, 29.2, 30.0)
   * - Setup slack, slow corner
     - +70.8 ps
     - +36.2 ps
   * - Hold slack, worst mode and corner
     - +16.9 ps (shift, fast)
     - +17.3 ps (shift, fast); +18.7 ps functional
   * - Clock insertion root, half, quarter
     - 274, 263, 264 ps
     - 290, 285, 281 ps
   * - Skew within a domain, across ratios
     - 25, 15, 6 ps; 18, 12 ps
     - 26, 21, 3 ps; 21, 14 ps
   * - Static IR drop
     - 1.50%
     - 1.09% (``VSS``), 1.00% (``VDD``)
   * - SLVT share
     - 3.4%
     - 5.0%
   * - Synthesized and placed cells
     - 66,659 and 79,494
     - 63,925 and 77,539
   * - Cell area
     - 11,296.3 um2
     - 11,245.2 um2
   * - Hold buffers
     - 5,030
     - 5,333
   * - Mutants, whole draw and control (whole run)
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Sign-off verdict of the whole run
     - OPEN, gatesim divsync
     - OPEN, gatesim divsync

Throughput and latency are unchanged (write 31.49 GB/s, read 28.80 GB/s, 9
and 9 root cycles), and so are the outline and the die area.

Not run or left open
--------------------

- The first attempt at the three runs stopped two minutes in, when the
  machine's disk filled while the layout wrote a stage's DEF. Old trial
  layouts were removed and the runs were started again from a new checkout
  of the same commit.
- The divsync row of the sign-off simulation stays open ('tool:'), with
  ``make gatesim-final`` and ``make equiv-final`` standing in.
- Mutant 24 is new with the gating: the per-channel generate blocks give
  each channel's ``ent_done`` load its own mutant, and the bench, which is
  locked, does not reach that case in channel 12. No test was added. The
  mutant check passes with it. Mutant 22 is caught only by the extra bench
  ``line_latency``, which a release run does not count.
- Setup slack fell from +70.8 to +36.2 ps, and stays positive at every
  corner. It moved from layout to layout of the gating work (P5 +32.5 ps,
  P8 +63.0 ps, P9 +36.2 ps); the worst path of P9, from
  ``u_wcomb.next_wr_hot[52]`` to ``u_packer.wr_cand_q[3]``, was not traced
  further.
- The capture mode (``test_mode`` at 1, ``scan_en`` at 0) is neither
  constrained nor simulated, as in release 1.0.1.
