Release 1.0
===========

Release 1.0 of ``cxb`` is commit e0a228c, marked by the annotated tag
``v1.0``. From a clean checkout of that commit, ``make signoff
SIGNOFF_ARGS=--record`` (run R1) rebuilt synthesis and layout L11 and ran
the whole sign-off, the own checks, ``make equiv-final``,
``make gatesim-final`` and ``make risk-paths``. Alongside it, on the same
layout, ``signoff run signoff/cxb.toml --release`` (run R2) applied the
release bars. Both ran at 8 and 6 threads together with the hand-off run,
so their times are longer than C1's.

Whole run R1
------------

::

    SIGNOFF OPEN cxb (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    OPEN  gatesim      23 of 24 items passed, 1774 s
            fail final/test=divsync: fails from seed1, seed2, seed3, ones: BENCH FAIL: 2 errors in run divsync, after: ERROR slot 1256 (1298440): test mode: reg_ack 0 reg_rdata 00000000 at scan edge 5, ...

The own checks ended ``6 passed, 0 failed`` (clocks, SLVT, utilization,
latency, scan through all 16 chains, four-state), ``make equiv-final``
ended EQUIVALENT, and ``make gatesim-final`` passed (divsync on the routed
netlist, 3 s). The bench, now with the ``line_latency`` run, passed all 13
runs. ``make risk-paths`` gave the same paths and slacks as in C1.

The figures equal those of C1 (*Runs*, "Closure to sign-off"):
setup +70.8 ps, hold +16.9 ps (shift, fast corner), clock insertion 274,
263 and 264 ps, static IR drop 1.50%, 79,494 placed cells.
``runs/signoff.csv`` holds R1's figures.

Release run R2
--------------

::

    SIGNOFF FAIL cxb (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  gatesim      23 of 24 items passed, 2646 s

``--release`` allows nothing open, so the divsync row of the final netlist,
which the whole run lists as open under its 'tool:' row in
``signoff/pending``, fails here. It is the only item that fails. Its
reason, and what stands in for it, are in *Runs*, "Closure to sign-off",
section "Gate-level run of divsync". Release 1.0 is therefore handed off
**not signed off**, with that one row open.

Hand-off views (run H2)
-----------------------

``make handoff`` at commit e0013fa built the views from a copy of R1's
layout (the layout stages were not rebuilt, since their inputs are the
same) and read them back::

    check-handoff: abstract 171.666 x 255.42 um, 1782 signal pins, M1 to M7 blocked, supplies on M8 and M9
    check-handoff: netlists 1782 port bits
    check-handoff: layout 1784 pin labels
    check-handoff: note: the macro cells fakeram7_64x256, fakeram_256x128, fakeram_256x64 are empty in the GDS, because the kit has no layout of them
    check-handoff: 1779 budgeted ports, 1719 with arcs in both timing views; 60 have no timed path in the block (...)
    check-handoff: 144 setup and clock-to-output figures at 49 sample ports and two corners, largest gap 0.4 ps (limit 3); hold figures up to 5.8 ps apart
    check-handoff: PASS

The hold figures of the timing views are printed and not judged. The
largest gap, 5.8 ps at ``cxl_s2m_valid``, comes from one cell delay that the
two timers compute differently (traced on layout L10 only). The SRAM
macros have no layout in the kit, so their cells are empty in the GDS and
must be replaced by the memory layouts at the chip's merge.
