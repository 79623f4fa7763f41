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

Survivors of the seed-2 draw
----------------------------

A mutant draw with seed 2 left four survivors in the logic of release 1.2
(release 1.3's whole run R11). One check was added for them, inside the
``reset_root`` run, since the bench already has its twelve runs. It holds a
poisoned read line with ``ilk_tx_xoff`` until its data is in, releases it in
one divider phase, and sweeps one-cycle ``rst_root_n`` pulses across the two
beats of six such lines. The pulse that takes effect at the EOP beat cuts
the line after beat 0, and ``ilk_tx_err`` must then read 0 with
``ilk_tx_valid`` (*Interface*, "Resets"). The run fails if no pulse falls
between the beats.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
   * - 105, root reset of ``ilk_tx_err`` removed
     - Caught by ``reset_root``. ``ilk_tx_err`` stays 1 with
       ``ilk_tx_valid`` at 0 after the cut.
   * - 20, reorder tracker's tag compare never equal
     - Survives. The lost rule keeps a reserved tag offered at one edge
       from being offered at the next, and the packer already keeps the
       channel that issued from issuing at the next edge. What changes at
       the ports is which reserved tag a MemRd carries and, at the shared
       tag cap, a read that leaves one half cycle earlier. The interface
       fixes neither.
   * - 103, ``~alloc_read`` stuck at 1 in the write address fill
     - Survives. A read that arrives with no write pending loads its
       address for one cycle. The skip of the next cycle clears the address
       flag, and every path that sets it again reloads the address, so
       nothing reaches the packer.
   * - 106, ``3 < queue_count`` stuck at 0 in the packer's line count
     - Survives. It acts only when four lines are queued. At most five
       lines can be ahead of their data, and a probe in a scratch copy saw
       no more than three queued in any run.

The reasons for 20, 103 and 106 come from reading the RTL and one probe,
and none is proved. ``signoff run signoff/cxb.toml --only mutants --seed 2``
on commit a601e68::

    PASS  mutants      2 of 2 items passed, 532 s

with 29 of 30 caught over all modules and 18 of 20 in control logic, and
survivors 20, 103 and 106. The twelve runs passed in the two-state simulator
from zero and from two random starts, on the RTL and on release 1.3's
patched sources, whose testbench patch still applies. No layout or
gate-level run was made.
