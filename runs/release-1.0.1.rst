Release 1.0.1
=============

Release 1.0.1 of ``cxb`` is commit 9b31eac, marked by the annotated tag
``v1.0.1``. The whole run R3, the release run R4 and the hand-off run H3
all ran from one clean checkout of that commit, with ``build/`` a fresh
folder outside it and the Makefile's 8 threads, on the same layout, which
the whole run rebuilt from synthesis. The checkout lay outside the
project's usual place, so the sign-off's lock comparison had no locked
files beside it and reported itself not applicable. ``signoff lock`` in the
project's own checkout passes.

Changes from release 1.0
------------------------

- The hand-off SDCs are standalone. ``make handoff`` writes one SDC for each
  mode and corner with every port budget placed at the register that the
  sign-off procedure chooses, as a plain ``-clock`` and ``-reference_pin``
  pair, and the hand-off check reads each one alone.
- ``line_latency`` is a further run of the sign-off bench, under
  ``[[extra_bench]]``, because design.json allows twelve runs (a thirteenth
  failed the design check: ``bench/runs: 13 runs (at most 12)``). It counts
  for coverage and mutants in a whole run, but not in a release run.
  ``make signoff`` also runs it on the routed netlist in the four-state
  simulator.
- The RTL's assertions judge nothing before each domain's synchronized
  reset has been asserted once. ``make sim-verilator`` adds sixteen runs from
  a random start of every register and memory, which all failed at 444 ps on
  the RTL of release 1.0 and all pass now. The synthesized netlist is byte
  for byte the same as release 1.0's (66,659 cells), so the layout is too.
- CI also runs ``make sim-verilator`` and the sign-off coverage check.

Whole run R3
------------

``make signoff SIGNOFF_ARGS=--record``, 83 minutes with the layout::

    SIGNOFF OPEN cxb (not signed off): 26 passed; open: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    OPEN  gatesim      23 of 24 items passed, 2158 s
            fail final/test=divsync: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors in run divsync, after: ERROR slot 1256 (1298440): test mode: reg_ack 0 reg_rdata 00000000 at scan edge 5, ...
    PASS  mutants      2 of 2 items passed, 2866 s

The divsync row is the 'tool:' row of ``signoff/pending``, unchanged by
the new bench run list. The mutant check caught 30 of 30 mutants of the
whole draw and 19 of 20 in control logic. Mutant 23 (``ent_read[110]``
stuck at 1) was caught by ``line_latency`` of the extra bench, and 99
survives as before. The own checks ended ``6 passed, 0 failed``,
``make equiv-final`` ended EQUIVALENT, ``make gatesim-final`` passed for
divsync (3 s) and line_latency (4 s), all 13 bench runs and the 16
random-start runs passed, and ``make risk-paths`` gave the six slacks of
release 1.0. ``runs/signoff.csv`` came out unchanged.

Release run R4
--------------

``signoff run signoff/cxb.toml --release`` on R3's layout, 80 minutes::

    SIGNOFF FAIL cxb (not signed off): 27 passed; failed: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    FAIL  gatesim      23 of 24 items passed, 2166 s
            fail final/test=divsync: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors in run divsync, ...

A release allows nothing open, so the divsync row fails here, as in R2 of
release 1.0. It is the only failure. The record check passed, since the
figures equal ``runs/signoff.csv``. Without the extra bench the mutant
check caught 29 of 30 and 19 of 20. Release 1.0.1 is therefore handed off
**not signed off**, with that one row open.

Hand-off run H3
---------------

``make handoff`` on R3's layout, 22 minutes::

    check-handoff: 1779 budgeted ports, 1719 with arcs in both timing views; 60 have no timed path in the block (...)
    check-handoff: 144 setup and clock-to-output figures at 49 sample ports and two corners, largest gap 0.4 ps (limit 3); hold figures up to 5.8 ps apart
    check-handoff: standalone SDCs, 30 port groups in two modes and two corners, largest slack gap 0.00 ps (limit 1)
    check-handoff: PASS

The standalone SDCs ``cxb_func_slow.sdc``, ``cxb_func_fast.sdc``,
``cxb_shift_slow.sdc`` and ``cxb_shift_fast.sdc`` replace the copies of
``constraints/`` that sourced the sign-off procedure file. ``scan_clk``'s
functional budget only gives its pin a start and is not searched, because a
path search through it passes the test clock multiplexer. Before the run,
the check was seen to fail on a copy of release 1.0's views whose
``func_slow`` SDC had the west input budget moved from 400 to 450 ps::

    check-handoff: standalone SDC func_slow: west_input_clk_root setup slack 117.5 ps, 167.5 ps signed off FAIL

Port slacks are taken from path searches after a full timing update. The
port pins' own slack property gave input slacks one period off in a session
that had sourced the procedures, so it is not used for this comparison.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R1)
     - Release 1.0.1 (R3)
   * - Setup slack, slow corner
     - +70.8 ps
     - +70.8 ps
   * - Hold slack (shift, fast corner)
     - +16.9 ps
     - +16.9 ps
   * - Clock insertion root, half, quarter
     - 274, 263, 264 ps
     - 274, 263, 264 ps
   * - Skew within a domain, across ratios
     - 25, 15, 6 ps; 18, 12 ps
     - 25, 15, 6 ps; 18, 12 ps
   * - Static IR drop
     - 1.50%
     - 1.50%
   * - ``power_mw``
     - 86.7
     - 86.7
   * - Synthesized and placed cells
     - 66,659 and 79,494
     - 66,659 and 79,494
   * - Mutants, whole draw and control
     - 29 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Sign-off verdict of the whole run
     - OPEN, gatesim divsync
     - OPEN, gatesim divsync

Not run or left open
--------------------

- The release run does not count the extra bench, so there mutant 23
  survives again.
- A first attempt at R4 was killed by the machine's out-of-memory handler
  eight minutes in, while trial layouts and checks of later work ran beside
  the release runs. R4 was started again 15 minutes after R3, with those
  jobs held to less memory.
- The divsync row of the sign-off simulation stays open ('tool:'), with
  ``make gatesim-final`` and ``make equiv-final`` standing in.
