Testbench for the surviving mutants
===================================

The sign-off mutant check of release 1.1 left mutants 24 and 102 alive in
the whole run, and a release run, which did not count the extra bench run
``line_latency``, also left mutant 22. The RTL was not changed.

Cause and fix
-------------

Mutant 24 keeps ``ent_done`` of one ring slot of channel 12 when the slot
is reused, so a new write in that slot is offered to the packer before its
beats have arrived. The bench sent every line's beats back to back, and the
packer's write path of 8 to 9 root cycles hid the early offer. The latency
run now ends with four-line write bursts that fill every channel's ring
once, with the west idle for 12 root cycles before each data beat. A header
that leaves before its line's last beat fails the run. A first version with
one two-line burst on each channel tried only two slots a ring and missed
the mutant, which changes a single slot.

Mutant 22 was caught only by the extra bench run. The lone-burst checks of
``line_latency`` moved into the latency run, the extra bench table was
removed from the sign-off configuration, and the routed-netlist run of
``make signoff`` now runs the latency run.

Mutant 102 sets ``wr_load_hit`` also for a read-address load. Such a load
is taken for the tail entry of its channel, a read that cannot be freed
before its address lands, so the slot matches the write pointer only while
the pointer stands on that read, and the skip of the read wins. No test can
reach a difference. A proof of the write combiner against the mutant, with
the allocation and read-issue rules of its neighbours as assumptions, was
tried. Bounded search to six steps passed after 24 minutes and the
induction did not finish, so nothing was proved and the proof is not kept.
The mutant was later proved equivalent by induction with invariants
(*Mutant 102 proof*).

Results
-------

From the mutant check with the lock, design, bench and coverage checks, on
the branch's last commit::

    PASS  coverage     3 of 3 items passed, 120 s
    PASS  mutants      2 of 2 items passed, 380 s
            note: survivor 102 (control): rtl/cxb_wcomb.sv:283: '~load_rd[0]' stuck at 1 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1, whole run
     - Release 1.1, release run
     - After
   * - Mutants over all modules
     - 29 of 30
     - 28 of 30
     - 30 of 30
   * - Control mutants
     - 19 of 20
     - not recorded
     - 19 of 20
   * - Lines covered
     - 99.6%
     - not recorded
     - 99.6% (1,092 of 1,096)
   * - Branches covered
     - 99.5%
     - not recorded
     - 99.5% (367 of 369)

With no extra bench, the whole and release runs judge the same bench, so
the figures after apply to both. The twelve runs passed in both simulators,
from zero and from two random starts. No layout, gate-level run or
whole sign-off run was made.
