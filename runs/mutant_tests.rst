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

Release 2.0: survivors of the seed-2 and seed-4 draws
-----------------------------------------------------

The draws were run on the RTL of release 1.2 (commit f798db5) before the
bench changed. The seed-2 draw passed with 29 of 30 and 18 of 20, with
survivors 20, 103 and 106. The seed-4 draw failed with 24 of 30::

    FAIL  mutants      1 of 2 items passed, 474 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent, 2 set aside)

Its survivors were 1, 4, 10, 13, 23 and 27 over all modules and 96 in
control logic. Mutant 96 is the change that the configured draw numbers
102, which *Mutant 102 proof* covers. Three checks were added inside
existing runs, since the bench has its twelve runs. Each was first run on
the mutant that it targets, which it fails, and then on the unchanged RTL,
which it passes.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Mutant
     - Change and the input that shows it
     - Check
   * - 1 (seed 4)
     - ``~wr_fill_cmd[c]`` stuck at 1 in the write-address register of
       channel 8. A write command that takes its entry in the cycle in
       which the only pending write of its channel issues gets the next
       address of the issued burst instead of its own.
     - ``hazard`` ends with two one-line writes on every channel, the
       second command after 1 to 8 idle root cycles, so that one pair meets
       the issue. The mutant fails with ``MemWr on channel 8: address
       06af1508f901, expected 06af150af911``.
   * - 4 (seed 4)
     - The shared-tag count of channel 3 never counts up. The channel can
       take every shared tag, or none once a pop has wrapped its count.
     - ``ready`` ends with three channels at a time held by
       ``ilk_tx_xoff`` and asking for 24 lines each, and each must hold
       exactly its 4 reserved and 16 shared tags. The mutant fails with
       ``channel 3 holds 21 read tags``.
   * - 23 (seed 4)
     - Bit 1 of channel 13's free count read as 0 in the XOFF compare for
       a three-line command. After a three-line write taken with 10 or 11
       entries free, XOFF shows 1 for one cycle.
     - ``regs`` ends with every ring stepped to 8 and then 9 entries in use
       by writes that a slow device holds (4, 1 and 3 lines, then 4, 2 and
       3), and XOFF must be 0 while at least the threshold's number of
       entries is free. The mutant fails with ``ilk_rx_xoff[13]
       high with 8 of 16 ring entries in use``.

The new XOFF check applies only while the run sets it, because the
device completes writes in order there and every entry is counted. It is
silent for 12 root cycles after an NDR of the channel, the time the
interface allows for a freed entry to show.

The other survivors of these draws are not caught, and none of them is
proved. The reasons below
come from reading the RTL and from probes of internal signals in a
scratch copy of the bench, which are not part of the project.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Mutant
     - Reason it survives
   * - 20 (seed 2)
     - The reorder tracker may offer one reserved tag of one channel at two
       half edges in a row. The packer masks a channel that issued from the
       next choice, so the tag is never issued twice. What changes at the
       ports is which tag a MemRd carries and, at the shared cap, a read
       that leaves a half cycle earlier. *Interface* leaves both free, so
       no check written from it can see the mutant, and no proof that
       nothing changes is possible.
   * - 103 (seed 2)
     - A read that takes its entry while no write is pending sets the write
       address flag and loads its own address for one root cycle. The skip
       of the next cycle clears the flag, and every path that sets it again
       reloads the address. The proof of *Mutant 102 proof* was run with
       this change (``--old "wr_fill_cmd[c] = alloc_hit[c] & ~alloc_read
       &" --new "wr_fill_cmd[c] = alloc_hit[c] & 1'b1 &"``). The lemmas and
       the reach task passed, and the equivalence failed at induction after
       32 s, as it must, because its claim is that every register and
       output of the two copies is equal in every cycle, and the flag and
       ``wr_addr`` differ for that one cycle. ``make formal-m103`` proves
       the weaker claim at 16 channels (see "After release 2.0").
   * - 106 (seed 2)
     - Acts only when four lines wait for their bank reads. The probe saw
       at most three in every run, including the new ones. ``make
       formal-m106`` later proves that it changes no output (see "After
       release 2.0").
   * - 10 (seed 4)
     - The clock gate of the successor registers of tags 40 to 47 gets the
       inverted root clock, so a successor is written half a cycle early.
       That is seen only if the same successor is read at the edge that
       ends the cycle. A successor is written for the tail of a list that
       stays non-empty, and read for the tag that was popped, and the two
       are never the same tag in one cycle.
   * - 13 (seed 4)
     - The macro that holds beat 0 of even tags writes whenever it is
       enabled, so a beat-0 read also writes the DRS bus into the slot it
       reads. The macro returns the old word, and the slot is read once and
       written by the tag's next DRS before it is read again.
   * - 27 (seed 4)
     - Bit 45 of a data slot is inverted when it is stored in entry 0 of the
       packer's slot store as the first slot of its arrival. A first slot is
       sent in the flit of its arrival and never read back from the store,
       except while ``go`` is 0 in the half cycles before the half reset
       takes effect, and that reset empties the store. The probe saw a first
       slot held back only in ``reset_half``. A workload phase of reads and
       writes together, tried for this mutant, held none back and was not
       kept.

Results
~~~~~~~

``signoff run signoff/cxb.toml --only mutants -j 4``, with ``--seed 2``,
``--seed 4`` and without a seed, one after the other. Before is the bench of
commit f798db5, after the bench of commit 8e37eeb (the seed-2 draw ran on
commit 8645bde, whose extra workload phase caught nothing and was taken
out again). The RTL is that of release 1.2 in both.

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, all
     - Before, control
     - After, all
     - After, control
     - Time after
   * - Configured
     - 30 of 30
     - 19 of 20
     - 30 of 30
     - 19 of 20
     - 383 s
   * - Seed 2
     - 29 of 30
     - 18 of 20
     - 29 of 30
     - 18 of 20
     - 476 s
   * - Seed 4
     - 24 of 30 (fail)
     - 19 of 20
     - 27 of 30
     - 19 of 20
     - 485 s

The twelve runs passed in the two-state simulator from zero and from two
random starts. On commit 3f4a8eb they take 7.5 s together, against 6.3 s
before, of which ``hazard`` takes 2.2 s and ``ready`` 0.4 s. The four-state simulator was
not run on the new checks.

Release 2.0 RTL
~~~~~~~~~~~~~~~

The same three draws were run on the release 2.0 RTL at commit 003290d
(the root hold and the credit unit with STATUS bit 4), in a scratch
checkout of this bench at commit 8e37eeb merged with the release 2.0
testbench at commit eb8281b (ID 0xCB03_00NN, the STATUS bit 4 checks, ``reset_root+reset_slip``
in place of ``reset_root``). The merge had no conflict, and the twelve runs
passed from zero and from two random starts, 9.1 s together.

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
     - Time
   * - Configured
     - 30 of 30
     - 19 of 20
     - 102
     - 378 s
   * - Seed 2
     - 29 of 30
     - 18 of 20
     - 21, 103, 106
     - 524 s
   * - Seed 4
     - 26 of 30
     - 19 of 20
     - 10, 11, 14, 28, 96
     - 464 s

Survivors 21, 14 and 28 are the changes numbered 20, 13 and 27 above. The
new checks catch the changes numbered 1, 4 and 23 above in this draw too
(1, 4 and 24). Survivor 11 is new. It inverts ``clr_credit_copy`` of the
credit unit wherever it is read, so the previous value of the clear toggle
is held inverted as well, and a toggle is still seen as a change. Only the
first cycle after power-up differs, where one of the two copies may clear
STATUS bit 4. ``make formal-credit-clear`` proves that the unit with this
change gives the outputs of the unchanged unit in every cycle after the
first half reset cycle. Both copies start in that cycle with the same
counters and toggle copy, and with any previous toggle value and status
bit. The induction carries the inverted previous value as an invariant.
The proof fails on a clear taken without a toggle
(``--old "(clr_credit_copy != clr_credit_prev)" --new "(clr_credit_copy ==
clr_credit_prev)"``, with ``--defines "-D NO_RELATION"``), on the status bit
output, and fails when the unit has ports other than those it compares.
On the RTL of release 1.2, which has no credit unit, the target fails::

    PASS equivalence: proved by induction, 2 s
    PASS reach: every cover reached, 1 s

The seed-4 draw on this RTL meets the bar of 26 of 30 with no margin.

The draws were run again on the later release 2.0 RTL at commit cf6c200,
whose credit unit returns the toggle value it has acted on so that STATUS
bit 4 is copied as 0 until its clear is taken, with the release 2.0
testbench at commit db83d87 (``reset_root+reset_slip+reset_slip_burst``)
merged with this bench at commit 3f4a8eb. The merge had no conflict and the
twelve runs passed from zero and from two random starts. The changed
toggle copy now reaches STATUS bit 4 and is caught by ``reset_qtr``. The
proof of ``make formal-credit-clear`` held only for the unit of commit
003290d, whose outputs the change left alone, so it was taken out of the
project with that RTL (it is kept in the history at commit 5a25b33).

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors
     - Time
   * - Configured
     - 30 of 30
     - 19 of 20
     - 102
     - 358 s
   * - Seed 2
     - 29 of 30
     - 18 of 20
     - 21, 103, 106
     - 413 s
   * - Seed 4
     - 27 of 30
     - 19 of 20
     - 10, 14, 28, 96
     - 370 s

Not checked
~~~~~~~~~~~

No survivor other than 11 is proved. Mutants 10, 13, 20, 27, 103 and 106
rest on the reasons above, 20 changes outputs that *Interface* leaves free,
and 103 is proved only at the ports of the write combiner (see "After
release 2.0"), where 106 is later proved to change no output. The probes that back 27 and
106 are not kept. No layout, gate-level run or whole sign-off run was made.

After release 2.0
-----------------

``make formal-m103`` runs the prover of *Mutant 102 proof* on mutant 103
with the option ``--relaxed``. The register ``wr_line_addr`` of the changed
copy keeps the address that its extra fill loaded after the skip has
cleared the flag, so the ``wr_addr`` port differs for as long as the flag
stays clear, not for one cycle only. The claim is therefore that every
output of the write combiner but ``wr_addr`` is equal in every cycle after
the first root reset, and that ``wr_addr`` is equal for every channel with
``cand_wr`` or ``cand_wr_next`` set. The induction carries this relation:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Channel state
     - Relation of the two copies
   * - Cycle after a fill of the changed copy alone
     - The unchanged copy has one write pending and its write pointer on a
       read, so the skip of that cycle clears both flags. The flag and
       ``wr_line_addr`` are free.
   * - Every other cycle
     - The flags are equal, and ``wr_line_addr`` is equal while the flag is
       set.

Every other register is equal. The environment assumptions, the lemmas and
the read-issue rule are those of *Mutant 102 proof*, section "Release 2.0".
One lemma is added and proved in the lemmas task: the write pointer plus the
pending writes of a channel ends at its ring head (``tail`` plus ``used``),
which places the extra fill's read at the write pointer. A cover task
(``apart``) reaches such a fill and a ``wr_addr`` that differs afterwards
with both flags clear. On commit e4c07d0 at 16 channels, each task on one
thread beside one other proof run::

    PASS lemmas: proved by induction, 136 s
    PASS apart: every cover reached, 50 s
    PASS equivalence: proved by induction, 1242 s
    PASS reach: every cover reached, 27 s

The run was seen to fail on a change that does alter an output,
``~alloc_read`` stuck at 0 in the same line (``M103_ARGS="--old
\"wr_fill_cmd[c] = alloc_hit[c] & ~alloc_read &\" --new \"wr_fill_cmd[c] =
alloc_hit[c] & 1'b0 &\""``), so that no write fills from its command::

    PASS lemmas: proved by induction, 81 s
    FAIL apart: exit 2, 48 s: ... unreached cover statements
    FAIL equivalence: exit 4, 268 s: ... FAIL for induction; failed assertion ... at wcomb_relaxed.svh:73
    PASS reach: every cover reached, 24 s

The failed assertion is the state relation, and ``make`` exits with 2.

At 32 channels, the design's default, on commit 8447876 with 10,800 s for
each task (``M103_ARGS="--timeout 10800"``), each task on one thread beside
the whole run R15 of *Release 2.0*::

    PASS lemmas: proved by induction, 80 s
    PASS apart: every cover reached, 60 s
    PASS equivalence: proved by induction, 2630 s
    PASS reach: every cover reached, 34 s

The claim stops at the ports of the write
combiner. The packer takes ``wr_addr`` up to one half cycle after it
registers ``cand_wr`` and ``cand_wr_next``, and that it never takes a
channel whose address differs rests on reading the RTL: a fill of the
changed copy alone needs the last pending write to leave in that cycle,
which for a registered candidate is the issue that masks the channel from
the next choice. The write issues and drops stay free inputs in the proof,
so this is not proved.

Survivors 106 of the seed-2 draw and 14 and 28 of the seed-4 draw were
studied again on the RTL and bench of commit fff97fd. No input that the
interface allows makes any of the three changes reach a port, so no check
was added and the bench is unchanged. Each change was applied by hand to a
scratch copy of the RTL, and the twelve runs and the sixteen random-start
runs passed on each copy.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 32

   * - Mutant
     - Input that shows it
     - Check
     - Failure on the mutant
   * - 106 (seed 2), ``3 < queue_count`` stuck at 0 in ``lines_all``
     - None. Four lines never wait for their bank reads.
     - None added. ``make formal-m106`` proves that no output changes
       (below).
     - None, 28 of 28 runs pass
   * - 28 (seed 4), bit 45 of ``arrival[0]`` inverted into store entry 0
     - None. A first slot that waits in the store is never sent.
     - ``make formal-m28``, a proof outside CI (see "Mutant 28 proof")
     - None, 28 of 28 runs pass. The proof fails when the ``cxl_link_ready``
       rule is dropped.
   * - 14 (seed 4), write enable of ``u_line0a`` stuck at 1
     - None. A slot written by a beat-0 read is not read again before the
       tag's next DRS rewrites it.
     - ``make formal-m14``, a proof outside CI that does not yet pass (see
       "Mutant 14 proof")
     - None, 28 of 28 runs pass

Mutant 106 changes the fourth entry of the line queue only while four or
more lines are queued. The packer chooses a write header only while at most
three lines are ahead of their data, or two for a pair, not counting the
lines that end in this flit or the next, so at most five lines are ahead.
With four lines queued, the reads would have to be held back by the slot
store, which happens only when more than four of its eight slots are
pledged after the flit's send. At least five of those slots belong to lines
outside the queue, so at least two such lines and six lines in all would be
ahead. An enumeration of the
packer's line and slot counters with every input free (candidates,
credits, root hold and link state) reached 144 states from the half reset,
none with four lines queued, and at most five lines ahead. The 73 states
that the bench runs showed are all among them. Writes on many channels at
once, held credits, ``ilk_tx_xoff`` and a slow device change only these
inputs, so they cannot queue a fourth line.

Mutant 28 changes a slot only when the first slot of an arrival stays in
the store. While ``go`` has been 1 since the half reset, a bank read lands
only when at most two slots wait in the store, and every flit takes at least
three, so that slot leaves in the flit of its arrival. ``go`` falls only with the registered
``cxl_link_ready`` at 0, which the link layer may lower only while
``rst_half_n`` is asserted (*Interface*, "Credits and ready"). The reset
synchronizer samples the reset at the same half edge, so the reset takes
effect at the next edge and empties the store before any held slot is sent.
A probe saw a first slot held back three times, all in ``reset_half`` with
``go`` at 0.

Mutant 14 writes the DRS bus into the slot that a beat-0 read of an even
tag reads, and the macro returns the old word. A tag's line is read once
for each MemRd. The next read of the slot needs a new MemRd, which comes
only after the pop, and a ready bit, which comes only from that MemRd's DRS
or from a half reset. The DRS writes beat 0 in the first root cycle of its
half cycle, before the ready bit is set in the second. A line lost in a
half reset is sent with zero data, and its slot is not used. A DRS names
only an outstanding tag (*Interface*, "East flits"), so no DRS can meet the
read of its own tag. A probe saw 36 second reads of a slot written by an
earlier beat-0 read, all of lines lost in a half reset.

A proof is possible for each of the three. For 106 it is the invariant that
at most three lines are queued, over a few counters of the packer with free
inputs. For 28 it needs the ``cxl_link_ready`` rule as an assumption. For 14
it needs one tracked slot of the macro and the tag state of the reorder
tracker. All three were written afterwards (sections below): 106 and 28 are
proved, and the attempt for 14 is not complete. The enumeration and the
probes are not kept.

The twelve runs take 10.8 s together from zero on the machine shared with
other jobs, the same bench as before. The sign-off mutant draws have not
yet been run on this bench, and the four-state simulator was not run.

Mutant 106 proof
~~~~~~~~~~~~~~~~

``make formal-m106`` proves that mutant 106 gives the packer's outputs in
every cycle after the first half reset. The proof runs on the packer and
its credit unit alone, at the design's 16 channels, with every input of the
packer free in every cycle: the candidates, buffers and addresses, tag
offers, credit returns, ``link_ready``, ``root_hold``, NDRs, bank read data,
``scan_en`` and the half reset. Its one assumption is that the half reset is
asserted in the first cycle, so the claim covers the states after a half
reset. No rule of *Interface* is assumed. The gated store entries are
registers with a clock enable (``store_load`` or ``scan_en``), which is
what their gate does, and the RTL's own assertions are removed.

The lemmas task proves these lemmas together by induction at depth 8:

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Lemma
     - Reason
   * - ``queue_count`` is at most 3.
     - The claim.
   * - ``pledged`` is at most 8.
     - Reads are requested only while the store has room for them.
   * - ``arrive_count`` is at most 2.
     - At most two half-line reads are requested in a cycle.
   * - ``pledged`` equals ``store_count`` plus two slots for each read in
       ``arrive_count`` and ``land_count``, or is 8 with that sum at 0.
     - Slots are pledged at the request and released when sent. The
       second case is a wrapped store count (below).
   * - Four times ``ahead`` equals ``phase`` plus ``pledged`` plus four
       times ``queue_count``, less two if ``queue_half`` is set.
     - Every slot of a line ahead of its data is either sent in the
       current line, pledged, or still in the queue.
   * - ``queue_half`` is set only with a line queued.
     - A half line is read only from a queued line.

On commit 5ff4fa0, the induction fails without any one of the last three
lemmas. The bounds on ``pledged`` and ``arrive_count`` are needed only at
depth 1, where an earlier version was proved with them in 3 s. A bound on
``land_count`` was not needed at either depth and was dropped.

The change task works on a copy of the packer that carries, beside the RTL,
the line view with the mutant's change (``lines_all_changed``) and its own
copies of the queue and the bank read buffers, loaded as the RTL loads
them. The script fails unless ``lines_all``, ``queue`` and ``bank_rd_buf``
occur in the RTL exactly where it expects them, because the view must feed
only those registers and the queue only the view. With the lemmas taken as
proved, the task proves by induction that from the second cycle the
changed view and bank read buffers equal the RTL's, and that the queue
copies agree below ``queue_count``. The first cycle starts both from the
same power-up state, where the change may load different values into
entries that the half reset leaves above ``queue_count``. The rest of the
mutant is the packer's own logic on the same state, so every output is the
packer's. The reach task reaches three queued lines six half cycles after
the reset, so the bound is exact.

From ``make formal-m106`` on commit 5ff4fa0, each task on one thread::

    PASS lemmas: proved by induction, 4 s
    PASS change: proved by induction, 4 s
    PASS reach: every cover reached, 4 s

At 32 channels (``NUM_CHANNELS=32``) the three tasks passed in 6, 7 and 7
s.

The run was seen to fail on wrong inputs, and ``make`` exits with 2:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Input
     - Result
   * - Bound lowered to 2 (``M106_ARGS="--bound 2"``)
     - ``FAIL lemmas``, bounded search fails at step 6 after 3 s (below)
   * - ``2 < queue_count`` stuck at 0 in place of the mutant
       (``M106_ARGS="--new \"if ((3'(i) < queue_count) & (i != 2))
       begin\""``)
     - ``FAIL change``, bounded search fails at step 6 on the view after
       4 s
   * - A packer that allows one more line ahead (``AHEAD`` at 5 in a
       scratch copy of the RTL)
     - ``FAIL lemmas`` at step 6 with four lines queued. With ``--bound 4``
       the lemmas hold and ``FAIL change`` at step 6, as the mutant then
       alters the bank reads
   * - A limit of 2 s for each task (``--timeout 2``)
     - ``FAIL`` for each task, no result
   * - A change whose text is not in the view
     - the script stops before any task, exit 1

The counterexample to the bound of 2 takes two line headers in each of two
half cycles, the second while three lines are ahead of their data and one
of them ends in the next flit::

    step  line_count  ahead  phase  sent  req_count  pledged  queue_count  queue_half
       2           0      0      0     0          0        0            0           0
       3           1      0      0     0          2        0            0           0
       4           2      1      0     0          2        4            0           0
       5           2      3      0     3          1        8            1           0
       6           0      5      3     0          0        7            3           1

A miter of two whole packer copies, the unchanged one and the mutant,
with every register and output compared and the bound assumed, was tried
first and not kept. Its induction gave no result in 1800 s at 16 channels.

The wrapped store count of the fourth lemma is reached when ``link_ready``
falls outside a half reset while reads are in flight, seven half cycles
after the reset in a cover on a scratch copy. Eight slots then wait in the store with
``store_count`` at 0 and ``pledged`` at 8, so no data is sent or
requested again until a half reset. *Interface*, "Credits and ready"
allows the link layer to lower ``cxl_link_ready`` only while ``rst_half_n``
is asserted, so this is not reached in use, and the proof does not need
that rule.

Not checked: the states before the first half reset, and the block around
the packer, which sees the same packer outputs. The enumeration of 144
states in the record above was not repeated.

Mutant 28 proof
~~~~~~~~~~~~~~~

``make formal-m28`` proves the argument above on the unchanged packer. The
model is the RTL packer with its credit unit, behind the half reset
synchronizer and the ``cxl_link_ready`` register of the unpacker. Each
store entry's clock gate is taken as the clock enable of its register, and
one model step is one half edge, at which both pins are sampled. A flag
records whether entry 0 was last loaded with the first slot of an arrival,
which happens when the store's write pointer is 0 and is the only load that
the mutant changes. The claim is that entry 0 is never placed in a flit
while the flag is set. The store is read only into the flit's data slots, so
with the claim the mutant changes no output.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Assumption
     - Where it is stated
   * - The half reset is asserted in the first cycle.
     - *Interface*, "Resets" (``rst_half_n`` asserted at power-up);
       *Integration notes*, "Reset sequence".
   * - ``scan_en`` is 0.
     - *Interface*, "Ports" (0 in ``func``).
   * - A fall of ``cxl_link_ready`` seen at a half edge comes with
       ``rst_half_n`` seen at 0 at that edge or at the edge before.
     - *Interface*, "Credits and ready": the link layer must lower
       ``cxl_link_ready`` only while ``rst_half_n`` is asserted.

Every other input is free in every half cycle: ``rst_half_n``, the rise of
``cxl_link_ready``, credit returns, S2M flits, ``root_hold``, the
candidates, buffers, addresses and tags, bank read data, NDRs and the clear
toggle. The edge before is allowed for a reset that spans the fall but
ends before the edge that samples it. The synchronizer then still asserts
the half reset at the next edge.

The lemmas task proves by induction at depth 4 the claim and these
invariants:

.. list-table::
   :header-rows: 1
   :widths: 100

   * - The synchronizer's first flop, the half reset and the registered ready
       follow the sampled pins of the edges before.
   * - The store's write pointer is its read pointer plus its count, and the
       pledged slots are the count plus two for each half line in flight,
       at most 8.
   * - While ``go`` is 0 with no reset due, nothing is pledged, chosen,
       queued or ahead. A reset is due while the half reset is asserted, or
       while the registered ready is 0 and the synchronizer's first flop
       holds the reset.
   * - Entry 0 holds a first slot inside the store's live range only while
       a reset is due.

The search task checks the claim alone from power-up for 24 half cycles, and
the reach task must reach three covers: a first slot loaded into entry 0
while ``go`` is 1, entry 0 sent while it holds a later slot, and a first
slot held in entry 0. On commit 763b301, one thread::

    PASS lemmas: proved by induction, 4 s
    PASS search: no counterexample in 24 half cycles, 15 s
    PASS reach: every cover reached, 6 s

At 32 channels (``NUM_CHANNELS=32``) the tasks took 6, 23 and 10 s and
passed. With the ready rule taken out (``M28_ARGS='--defines "-D
NO_READY_RULE"'``) the run fails and ``make`` exits with 2::

    FAIL lemmas: exit 4, 4 s: ... returned FAIL for induction; failed assertion ... at packer_lemmas.svh:44.9-44.43; ...
    FAIL search: exit 2, 4 s: ... returned FAIL; failed assertion ... at packer_lemmas.svh:56.7-56.46 step 6
    PASS reach: every cover reached, 7 s

The counterexample is the claim itself. The ready rises, a write header is
chosen, the ready falls at the next edge with no reset, the line's two half
lines land in entries 0 to 3 while ``go`` is 0, and when the ready rises
again the flit takes entry 0's first slot from the store. The mutant would
send that slot with bit 45 inverted.

A direct comparison of the packer with a mutated copy, every register equal
but the changed bit, was tried first and not kept. Its induction at depth 1
gave no result in 25 minutes at 16 channels, nor in 4 minutes at 4 channels,
and a property-directed run gave none in 12 minutes. The step from the claim
to the outputs therefore rests on reading the RTL: the mutant changes only
the default of ``store_next`` of entry 0, which is the load of a first
slot, and ``store`` is read only into ``stream``, which reaches
``cxl_m2s_flit`` only for the slots that are sent. The proof runs on the
packer alone, with its neighbours' outputs free, and covers functional mode
only.

Mutant 14 proof
~~~~~~~~~~~~~~~

``make formal-m14`` states the argument for mutant 14 on the unchanged
reorder tracker, and its induction does not complete, so the target fails
and mutant 14 is not proved. The model is the tracker and the egress, with
the divider of the RTL and ``div_sync`` free, all on the root clock. The
tracker's half-rate registers load in the root cycle in which ``half_en`` is
high, each successor gate is the clock enable of its registers, and the
macros are cut, so their read data is free. One even tag is chosen freely
and held. A flag is set by a beat-0 read of that tag and cleared by its
beat-0 DRS write, and a second flag marks a read made while the first was
set. The claim is that the egress never loads such a word for a line that
is not lost (``first_valid`` with the flag, no root reset and
``first_lost`` at 0). The mutant adds a write only at a beat-0 read of an
even tag, into the slot that is read, and the macro returns the word before
the write, so with the claim the mutant would change no output.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Assumption
     - Where it is stated
   * - Both resets are asserted until the tracker has taken the half reset
       at a half edge. After that each is free.
     - *Integration notes*, "Reset sequence"; *Interface*, "Resets".
   * - The divider starts in a state that it reaches after two root cycles.
     - As in *Mutant 102 proof*, section "Release 2.0".
   * - ``scan_en`` is 0.
     - *Interface*, "Ports".
   * - The half reset, the read issue and the DRS change only in the root
       cycle after a half edge.
     - Read from the RTL: each comes from a register on ``clk_half``.
   * - A DRS names a tag that is outstanding in the tracker, and none
       comes while the half reset is asserted.
     - *Interface*, "East flits" (a DRS names only an outstanding tag) and
       "Resets" (S2M flits are ignored during the half reset, and responses
       from before it are discarded).
   * - A read issue names a channel below the channel count and a tag that
       is neither busy nor being freed.
     - Not stated at the ports. It is the tracker's own assertion on the
       packer's issue, taken as an assumption and not proved here.

At 4 channels (``M14_CHANNELS``, default 4) the reach task reaches a DRS of
the tracked tag, a word of it that is sent, and a second read of its slot,
which in that trace belongs to a lost line. The search task checks the
claim alone from power-up for 10 root cycles, and a search of 20 root
cycles had passed 10 cycles and was stopped after 29 minutes, 18 of them
in the eleventh. A second read that sends data needs the tag to be freed, issued
again and answered, which is longer than that.

The induction needs the list structure of the tracker, because a state with
a broken list lets a tag be popped or made ready twice. Invariants were
added one counterexample at a time: the tag state (an outstanding tag is
busy with no error or poison bit, a ready tag is a list member and not
outstanding, a member is outstanding or ready, where a member is a busy tag
that is not an orphan), the lists (heads and tails of valid channels are
members of their own channel, and the successor of a member that is not a
tail is a member of the same channel, is no head, and differs from every
other such successor), the pop pipeline, a DRS that stays on an outstanding
tag for its half cycle, and the tracked slot (after a read it is not ready
and, while listed, outstanding, unless the line is lost). Each attempt
took 4 to 10 minutes on one thread. The last one, which adds the channel of
each listed tag so that lists cannot join, had no result in its induction
step after 38 minutes and was stopped. The run of ``make formal-m14`` with
these files, beside it on one thread each, was stopped the same way::

    FAIL lemmas: exit 1, 1838 s: no result line
    PASS search: no counterexample in 10 root cycles, 172 s
    PASS reach: every cover reached, 107 s

and ``make`` exits with 2. The next step is to find why the induction with
these invariants is slow, or to cut the list state to the tracked tag's own
list. Mutant 14 therefore still rests on the reasons above.

The claim is also narrower than the outputs. It covers the data of the
west port only, and rests on the issue rule above.

Release 2.1
-----------

Release 2.1 changed the write combiner's same-line hold, which now takes
the 4-bit hash only as a filter and compares full line addresses read from
the address macro, and serves the macro reads by a round-robin arbiter over
registered needs, with a read behind a read at the ring tail loaded ahead.
The sign-off draws on this RTL, with the bench of commit 51a0713, left
these survivors:

.. list-table::
   :header-rows: 1

   * - Draw
     - All
     - Control
     - Survivors, all
     - Survivors, control
   * - Configured
     - 27 of 30
     - 19 of 20
     - 17, 21, 28
     - 102
   * - Seed 2
     - 25 of 30 (fail)
     - 18 of 20
     - 0, 23, 25, 26, 30
     - 103, 106
   * - Seed 4
     - 25 of 30 (fail)
     - 18 of 20
     - 10, 14, 21, 22, 31
     - 96, 97

The bench had same-line rewrites on one channel only, and its same-hash
cases used other lines of the same hash, whose address check always finds
another line. A lost hash match or a lost hold of the line after the
candidate in any other slot therefore went unseen.

Check added
~~~~~~~~~~~

``hazard`` gains the phase ``same_line_rounds``. On every channel a round is
a one-line write to line x followed by a two-line burst to lines x - 1 and
x, with every write's NDR 60 root cycles after its MemWr. The lone write is
still outstanding when line x of the burst is first the line after the
candidate and then the candidate itself, so it must wait for that NDR both
times, and the MemWr check fails a MemWr to a line that an earlier write of
its channel still holds. Three entries a round move the lone write over
every ring slot in 16 rounds. The first pass takes x at random over all 46
bits with bit 0 set, so that lines x - 1 and x have different hashes. The
second pass writes the complement of each line into the same slot, which
flips every address bit and hash bits 3:2, and the third flips bits 1:0,
which flips hash bits 1:0.

Each target change was applied by hand to a scratch copy of the RTL outside
the repository and built with assertions off, as the mutant check builds
it, since the RTL's own same-line assertions would otherwise fire first.
On the unchanged RTL the run passes.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Mutant
     - Failure of ``hazard`` on the scratch copy
   * - 28 (configured), ``buf_out[177]`` stuck at 0 in ``hash_hit``
     - ``MemWr to 0ed7300d6c39 on channel 11 while buffer 177 of the same
       line awaits its NDR``
   * - 21 (seed 4), ``ent_hash[391]`` stuck at 1 in ``hash_hit``
     - ``MemWr to 34bc3ea93c63 on channel 6 while buffer 97 of the same
       line awaits its NDR``
   * - 25 (seed 2), the hash compare of ``after_hold`` stuck at 0
     - ``MemWr to 088e8c541f77 on channel 1 while buffer 19 of the same
       line awaits its NDR``
   * - 26 (seed 2), address bit 30 stuck at 0 in the hash of one entry of
       channel 7 (slot 5 tried)
     - ``MemWr to 0667452a8817 on channel 7 while buffer 115 of the same
       line awaits its NDR``
   * - 30 (seed 2), address bit 38 stuck at 0 in the hash of one entry of
       channel 0 (slots 0 and 13 tried)
     - ``MemWr to 32ef52f3c672 on channel 0 while buffer 14 of the same
       line awaits its NDR``, and the same for buffer 11

Mutants 26 and 30 name the channel but not the entry. The check catches
the change in any one entry. The same change in every entry of the channel
gives every line of the channel the same wrong hash, which still matches
itself, so it only adds or removes address checks between different lines,
and it passes ``hazard``.

Results
~~~~~~~

The three draws, one after the other on commit b901b4c, each with
``-j 4``::

    signoff run signoff/cxb.toml --only mutants --out build/m_cfg -j 4
    signoff run signoff/cxb.toml --only mutants --seed 2 --out build/m_seed2 -j 4
    signoff run signoff/cxb.toml --only mutants --seed 4 --out build/m_seed4 -j 4

The seed-4 draw reports::

    PASS  mutants      2 of 2 items passed, 273 s
    all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)

.. list-table::
   :header-rows: 1

   * - Draw
     - Before, all
     - Before, control
     - After, all
     - After, control
     - Caught by the new check
     - Time after
   * - Configured
     - 27 of 30
     - 19 of 20
     - 28 of 30
     - 19 of 20
     - 28
     - 219 s
   * - Seed 2
     - 25 of 30 (fail)
     - 18 of 20
     - 28 of 30
     - 18 of 20
     - 25, 26, 30
     - 269 s
   * - Seed 4
     - 25 of 30 (fail)
     - 18 of 20
     - 26 of 30
     - 18 of 20
     - 21
     - 273 s

All three draws now pass, the seed-4 draw with no margin. ``make
sim-verilator`` passes its twelve runs from zero and the sixteen runs from
random starts. ``hazard`` takes 1.6 s in the two-state simulator, run alone,
against 1.2 s before (22 us of simulated time against 17 us), so the twelve
runs grow by about 0.4 s together. ``signoff run signoff/cxb.toml --only
lock,design,bench,coverage -j 4`` at the same commit::

    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 71 s
    PASS  coverage     3 of 3 items passed, 77 s

with 99.7% of lines (1,189 of 1,193) and 99.5% of branches (393 of 395)
covered. The lock check had no lock folder to compare with (N/A).

Survivors left
~~~~~~~~~~~~~~

The survivors below change no outcome that *Interface* fixes. The reasons
for 0, 17, 21 and 22 come from reading the RTL and from scratch copies run
on this bench, and none of them is proved.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Mutant
     - Reason it survives
   * - 97 (seed 4), ``~advance[c]`` stuck at 1 in ``check_hit``
     - Equivalent, by this induction. In the update of ``line_differs`` and
       ``same_found`` the branch of ``advance`` comes first, so there
       ``check_hit`` acts only without ``advance``, where the term is 1
       anyway. The one other use is the write of ``same_slot``, which the
       mutant also makes in a cycle with ``advance``. That edge clears
       ``same_found`` in both copies. ``same_slot`` is read only through
       ``same_wait``, which is gated by ``same_found``, and ``same_found`` is
       set only in a cycle without ``advance`` in which both copies write
       the same slot into ``same_slot``. So ``same_slot`` is equal whenever
       ``same_found`` is set, and every other register and output is equal
       in every cycle. The scratch copy passes ``hazard``, ``malformed``
       and ``workload``. The equivalence is not run through a prover.
   * - 17 (configured), ``buf_out`` term of ``same_wait`` stuck at 0
     - A channel parked on a write that holds its line goes on checking
       that write in the address macro until its NDR, up to one read every
       three root cycles, where the unchanged RTL stops after the first. The
       check finds the same line each time, ``hash_hold`` does not read
       ``same_found``, and a check word never fills an address register, so
       only the macro's free cycles change. Other channels' loads can then
       wait a cycle or two, which is contention for the latency bound, and
       the stated rates hold only for addresses that rewrite no outstanding
       line of the channel. The scratch copy, with the term at 0 on every
       channel, passes ``hazard``, ``malformed`` and ``workload``.
   * - 0 (seed 2), bit 4 of ``after_tail_read`` stuck at 0
     - One channel loses the read-ahead for the read entry in ring slot 4,
       whose address is then read after the tail has moved to it, a few
       root cycles later. The only figure that the read-ahead serves is the
       two-channel read rate. In ``latency+read_pair`` the run gives 30.52
       GB/s unchanged, 30.62 GB/s with the change on channel 0 and 30.12
       GB/s with it on every channel, against the stated 28.8. Without any
       read-ahead the run gives 28.62 GB/s and fails, so the check does see
       the mechanism, but one slot of sixteen costs too little to cross the
       stated figure, and the run is bounded by the link's 30 GB/s.
   * - 21 (configured), ``landing`` decoded for requester r XOR 2
     - The landing of requester r no longer masks r's need register for
       one cycle, so r can be granted a second load of the same slot, and
       the requester r XOR 2 loses one cycle. The second word lands at most
       two cycles after the first. A write load then finds ``wr_addr_ok``
       already set and is ignored, a check compares a true address with
       the current candidate, and a read load lands at the earliest in the
       root cycle in which the read issues, where the issue wins in
       ``rd_line_addr``. A copy with the change on every requester passes
       ``hazard``, ``malformed``, ``workload`` and ``latency+read_pair``.
   * - 22 (seed 4), ``grant[27]`` stuck at 0 in the ``need_q`` mask
     - The read requester of channel 13 is not masked in the cycle after
       its grant and can be granted the same load again, one cycle after
       the first. The second word lands a cycle after the first, with the
       outcomes given for 21. A copy with the grant mask removed for every
       requester passes the same four runs.
   * - 23 (seed 2), a tag compare of ``offer_ok`` never equal
     - The same effect as the change numbered 20 in the seed-2 draw of
       release 1.2: the inverted constant is a reserved tag of another
       channel, which the channel's offer never holds. The reserved tag offered at one half edge may be offered again at the
       next, and the packer masks a channel that issued from the next
       choice. What changes is which tag a MemRd carries, which
       *Interface* leaves free.
   * - 10, 14, 31 (seed 4), 102 (configured) and 96 (seed 4), 103 and 106
       (seed 2)
     - The changes of the earlier draws with the same numbers, except 31,
       which is the earlier 28, and 96, which is 102. Their reasons and
       proofs above stand for the packer and reorder tracker, which release
       2.1 leaves unchanged apart from the ready bit of outstanding tags.
       The proofs of 102 and 103 were made on the write combiner of
       release 2.0 and were not run again on this one. For 102 the argument
       holds here too: a read load names the tail slot, or the slot after
       it for a load ahead, and that slot still holds a read when the word
       lands, so with the write pointer on it ``skip`` wins.

Not checked
~~~~~~~~~~~

The four-state simulator passes ``hazard`` with the new phase (4,499 MemWr,
3,601 lines compared in memory). The mutants 26 and 30 of the draw name no
entry, and the scratch copies tried three entries. Mutant 97 rests on the
induction above, and 0, 17, 21 and 22 on reading the RTL and on the
scratch runs. No gate-level run, layout or whole sign-off run was made.
