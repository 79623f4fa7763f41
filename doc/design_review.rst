Design review
=============

The plan was reviewed against the requirements before design work started,
by reviewers who had no part in it. Each finding was shown with a concrete
failing case, and the plan was fixed before the RTL was written. The table
gives the case, its severity, the fix and the run that covers it. Testbench
runs are named by their ``+test`` value, and model runs by their name in
``make model`` (*Model checking*, section "Runs and counterexamples").

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At full read rate with consecutive tags in one read-line pair, a DRS
       line wrote both macros of the pair in one cycle while TX read them in
       two, so four lines took 12 pair cycles in 10 and reads fell to
       24.0 GB/s.
     - serious
     - A line is written beat 0 first and beat 1 later, in TX order, and is
       ready after the second write. The pair is chosen by tag bit 0.
     - ``workload`` (read figure)
   * - R2
     - Channel 3 had a write waiting for its NDR and received one-beat reads
       on consecutive cycles, so the two-deep read queue filled before XOFF
       acted and the reads in between were lost.
     - serious
     - No separate read queue. A read takes a ring entry, and XOFF is
       asserted while fewer entries are free than the reaction window can
       take.
     - ``flow`` (three one-beat reads and a four-line write in each XOFF
       window, with DROP_CMD and STATUS bit 2 at 0)
   * - R3
     - With ``ilk_tx_xoff[5]`` held, channel 5 kept sending four-line reads
       until its lines held all 128 tags, and every other channel's reads
       stopped.
     - serious
     - A reserved share of tags for each channel (four at 16 channels) and a
       shared pool with a cap of 16 tags for each channel.
     - ``flow`` (other channels finish while one is held), model run
       ``msgs_live`` (no deadlock with one channel held)
   * - R4
     - Channel 0 received R1, W1, R2. The stale candidate register let R2
       issue before W1, two channels take one tag, and egress send a line
       twice.
     - serious
     - The issuing channel is masked from the next choice, tags and credits
       are counted down in the cycle of use, and egress masks its pick until
       the pop is confirmed.
     - model runs ``pipe_no_read_mask``, ``pipe_no_write_mask``,
       ``pipe_no_tag_countdown``, ``pipe_no_credit_countdown``,
       ``pipe_egress_no_mask``, ``pipe_egress_short_mask``, and
       ``hazard``, ``flow``, ``random``
   * - R5
     - A disagreeing ``div_sync`` placed phase 0 one root edge after both
       divided clocks had risen, giving 889 ps divided cycles against
       1,778 ps and 3,556 ps closed paths.
     - serious
     - A disagreeing pulse closes both gates until the new phase, so a
       divided period only lengthens. No functional reset touches the
       counter.
     - ``divsync`` (half-rate outputs change only at the expected half
       edges)
   * - R6
     - ``rst_root_n`` alone with buffers 2 and 3 of channel 0 awaiting NDR
       restarted the ring at 0, and a second MemWr with tag 2 issued while
       the first was outstanding.
     - serious
     - After a root reset a channel's ring stays closed, with XOFF at 1,
       until none of its buffers is outstanding.
     - ``reset_root``, model run ``msgs_no_ring_wait``
   * - R7
     - With read positions kept as four-bit ring pointers, a read that waited
       while eight later writes completed could not be told from one behind
       eight earlier writes.
     - serious
     - A read issues only from the tail of its ring, so no pointer
       comparison is needed.
     - model run ``msgs`` (no read passes an earlier write), ``hazard``
       (read after write on every ring slot)
   * - R8
     - A four-line write lost its EOP on beat 8 after line 0 had issued, so
       the burst could not be dropped whole, and holding every line for EOP
       cost six of the 14 cycles.
     - moderate
     - Lines completed before the fault are sent, later ones are dropped
       and their entries freed, and the burst is counted.
     - ``malformed``
   * - R9
     - The bridge gave no initial S2M credits, so after reset nothing
       completed, and the DRS pool was not sized.
     - moderate
     - The bridge grants NDR and DRS pools after the half reset, and the
       pools and the open DRS bound are stated.
     - ``ready`` (exactly the granted credits are used), and every run that
       reads
   * - R10
     - Four bad one-beat bursts in a row were counted once, because root
       pulses were sampled at quarter edges, and half pulses acted twice in
       root logic.
     - moderate
     - Fast-to-slow events cross as levels or toggles or are counted in
       their own domain, and slow-to-fast events are qualified by the
       divider phase.
     - ``malformed`` (back-to-back bad bursts), ``regs``
   * - R11
     - Writes and reads at full rate together need every RX beat and every
       slot place, so one single-header flit leaves both below target.
     - moderate
     - Throughput is measured for writes alone and reads alone, and a mixed
       run has no bound.
     - ``workload``
   * - R12
     - Sign-off adds the stated SRAM figures to each macro's Liberty power
       of about 3.2 mW, so the IR load is about 58 mW and not 30 mW.
     - moderate
     - The grid is sized for the sum.
     - sign-off static IR check, pending
   * - R13
     - The read latency table merged the S2M register and slot decode into
       one half cycle, and the write path left out the address read.
     - minor
     - Read path 9 root cycles with margin 3. The packer keeps each tail
       address in registers.
     - ``latency`` (9 root cycles each way)
   * - R14
     - 256 / ``NUM_CHANNELS`` is a fraction for 17 to 31 channels, and
       ``reg_req`` held one cycle past ``reg_ack`` could apply a write twice.
     - minor
     - ``NUM_CHANNELS`` is 16 or 32, and is set to 16. A request is taken
       once, when its registered ``reg_req`` rises.
     - ``regs`` (request held past its acknowledge)

The review also checked, and found consistent, the pin counts against the
225 um edges, the macro row and block against a 150 by 225 um core, the
write bank and address macro loads of 8 accesses in 10 cycles, the divided
clocks' edge lists, forcing the gates open through the test enable in the
shift mode, and the SRAM-to-packer crossing.

Interface cases
---------------

The second set of cases was found while the interfaces were specified in
detail. Each changed the plan, so each is recorded in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The divided-clock phase was not defined against ``div_sync`` and was
       not visible at the boundary, so a neighbour could sample half-rate
       ports one root cycle off without any check failing.
     - serious
     - Exact edges for agreeing and disagreeing pulses, and the
       ``div_phase`` output.
     - ``divsync`` (``div_phase`` against p(k) in every root cycle)
   * - S2
     - The bridge and the link layer left reset in different cycles, and the
       credits that one side granted while the other was still in reset were
       lost, so traffic stopped.
     - serious
     - Ready levels both ways. Each side grants credits only after it has
       seen the other's ready.
     - ``ready``
   * - S3
     - Two writes of one channel to one line were completed out of order by
       the device, and memory kept the older data.
     - serious
     - A MemWr is held while an earlier write of its channel with the same
       address hash awaits its NDR. The later write wins.
     - ``hazard`` (device completes the newer write first), model run
       ``msgs_no_hash_hold``
   * - S4
     - ``rst_root_n`` alone cut off the data of a MemWr whose header had been
       sent, leaving the link with a header and no data.
     - serious
     - The bank-read part of the write combiner is reset by the half reset.
     - ``hazard`` (root reset with a MemWr header ahead of its data),
       ``reset_root``
   * - S5
     - After ``rst_half_n`` an old response arrived and completed a new
       request that had reused its tag.
     - serious
     - The link layer drains or cancels every earlier transaction and
       discards its responses before it raises its ready.
     - ``reset_half``, ``hazard`` (reads cut by a half reset), model run
       ``msgs_no_drain``

Layout cases
------------

These faults were found while the layout was closed. Each changed the
flow, so each is recorded in the same form.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - On layout L10 the latest ``clk_root`` sink, a register behind an
       inferred clock gate, was reached 363 ps after the clock pin at the
       slow corner, over the 350 ps limit. The test clock mux and the
       clock gates were RVT cells from synthesis, the root buffer was a
       BUFx24 with 41 ps of delay into a light load, and the trunk from the
       south pin to the centre was drawn at minimum width, so its far end
       rose in 72 ps.
     - serious
     - SLVT tree buffers, mux and clock gates, a root buffer of the tree's
       own size, and a trunk at three times the width. The latest sink is
       now reached at 274 ps.
     - ``make check-clocks`` in every ``make signoff``, layout L11 and
       the closing run C1
   * - L2
     - The flow repaired hold with the functional constraints only. In the
       shift mode the register-port inputs, timed on ``scan_clk`` against
       the mean arrival of all three trees, were captured on the quarter
       tree 38 ps after that mean at the fast corner and kept 2.8 ps of hold
       slack (run S6), less than a top that times the block flat takes off.
     - serious
     - The ECO stage repairs hold in the shift mode first and then in the
       functional mode, whenever a mode's hold slack is under 10 ps, up to
       the 15 ps margin that the tree's repair also uses.
     - sign-off slack group in every mode and corner, trial tD and the
       closing run C1

Failure without the fix
-----------------------

For four serious findings a model run turns the fix off and finds the
failure. For R3 and R7 a copy of the RTL without the fix failed the named
run. The others rest on a testbench check that the failure would trip.

.. list-table::
   :header-rows: 1
   :widths: 6 30 64

   * - Id
     - Shown by
     - Evidence
   * - R1
     - check in ``workload``
     - The run fails below 28.8 GB/s, and the review's count gives 24.0 GB/s
       without the fix.
   * - R2
     - check in ``flow``
     - With a two-deep read queue the third read of an XOFF window has no
       place and is dropped, which the DROP_CMD check catches.
   * - R3
     - check in ``flow``
     - One channel is held by ``ilk_tx_xoff`` while it sends 160 read lines
       and the other channels keep reading. The testbench fails if the held
       channel ever has more than its 4 reserved and 16 shared tags in
       flight, and a copy of the RTL without the cap failed it with 21.
   * - R4
     - six model runs
     - ``pipe_no_read_mask``, ``pipe_no_write_mask``,
       ``pipe_no_tag_countdown``, ``pipe_no_credit_countdown``,
       ``pipe_egress_no_mask`` and ``pipe_egress_short_mask`` each find the
       failure of the rule they turn off.
   * - R5
     - check in ``divsync``
     - Without the held gates ``clk_half`` rises at edge s+2, where the
       testbench expects none, and a half-rate output that changes there
       fails the run. The short cycle itself is a timing fault that
       simulation does not show.
   * - R6
     - ``msgs_no_ring_wait``
     - An NDR arrives for an entry that was not issued.
   * - R7
     - check in ``flow``
     - A read waits at the ring tail for a tag while a held write awaits
       its NDR and eight later writes complete. A copy of the RTL that frees
       a write entry at issue let the read pass the held write, which the
       run reported.
   * - S1
     - check in ``divsync``
     - ``div_phase`` is compared with the expected phase in every root
       cycle.
   * - S2
     - check in ``ready``
     - Credits granted while the other side is in reset would be lost, and
       the run checks that the bridge uses exactly the 12 credits granted.
   * - S3
     - ``msgs_no_hash_hold``
     - A later write passes an earlier write of its line. ``hazard`` also
       compares memory after the device completes the newer write first.
   * - S4
     - check in ``hazard``
     - The run applies a root reset while a MemWr header is ahead of its
       data and waits for those writes to complete. Without the fix their
       data never follows and the run times out.
   * - S5
     - ``msgs_no_drain``
     - A late NDR or DRS names a buffer or tag that is not outstanding. The
       testbench's link layer keeps the drain rule, so no testbench run
       shows this failure.

Register clock gating review
----------------------------

The plan of register clock gating (*Specification*, section "Register clock
gating") changes the clock structure after the first release, so it was
reviewed from the requirements, the specification and the plan alone before
its layout. The serious findings and the minor ones that changed the plan
are below. The plan text was corrected for all of them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - An entry-state gate whose enable lacks the address-hash term leaves
       ``ent_hash`` of lines 1 to 3 of a burst stale. The only effect is a
       lost same-line hold, which the testbench sees only when a later write
       to the same line meets reordered NDRs.
     - serious
     - Assertions in the write combiner that every load of a register
       behind a gate opens that gate in the same cycle, in every run.
     - every testbench run. A copy without the hash term failed 12 of the
       13 runs on the assertion.
   * - G2
     - A mutant that widens an enable (a term stuck at 1, the test enable
       stuck at 1) changes no output, because each register keeps its own
       load condition, so no test can catch it. A gate that opens too often
       shows only as power.
     - serious
     - Such mutants are left to the sign-off mutant check, which proves a
       mutant that changes no output equivalent and draws another. The
       power check on the workload run shows an enable that opens too
       often.
     - mutant check (the test-enable and ``entry_write`` mutants were
       proved equivalent), power check in *Runs*, "Power recovery"
   * - G3
     - "``link_push`` to a tag of the block" can be read as the block of the
       pushed tag, which loses every successor whose tail lies in another
       block.
     - minor
     - The enable names the tail's block (``issue_tail``).
     - ``workload`` and ``random`` (lines out of order), the assertions of
       G1 do not cover ``u_rob``
   * - G4
     - Enable terms from the packer's issue bits start in the half domain,
       so the gate clock pins are capture points of cross-ratio paths that
       the clock check did not measure.
     - minor
     - The clock check measures gate clock pins as capture points.
     - own clock check on the gated layouts
   * - G5
     - A gate built to open on its own synchronous reset would miss loads
       that another domain's reset level causes (the tag state of
       ``u_rob`` under a half reset alone).
     - minor
     - A gate opens on every load that any reset level causes. No gated
       group has a reset.
     - ``reset_half``, ``reset_root``

Release 2.0 change review
-------------------------

Release 2.0 changes the RTL in three places. The root hold stays up from a
root reset to the next half edge, the packer's bank reads keep to the last
two root cycles of a half cycle, and STATUS bit 4 (``credit_overflow``)
moves into the RTL in the unit ``cxb_m2s_credits``, with ID 0xCB03_00NN. The
change was reviewed from the requirements, the specification, the interface
and the change alone, by reviewers who had no part in it. Cases were worked
root cycle by root cycle through the changed logic, and each finding below
was confirmed in a simulation of the RTL or stepped from it edge by edge.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G6
     - Sixteen four-line reads are in flight when a disagreeing ``div_sync``
       pulse lengthens a half cycle. The egress picks a line in the first
       root cycle of the long half cycle, so ``pick_valid`` is high in the
       second, where ``half_en`` is 0, and the line-pacing assertion of
       ``cxb_egress`` stops the run. With that assertion removed the same
       run sends all 256 lines with their data, so the lines are right and
       the check is wrong. Every testbench run with a TX pick in a long half
       cycle still fails, although release 2.0 is said to tolerate every
       pulse.
     - minor
     - The assertion compares ``pick_valid`` with ``half_first`` delayed by
       one root cycle, which marks the cycle after the pick in a half cycle
       of any length. Two assertions in ``cxb_rob`` check that a beat 0 read
       never falls in a ``half_first`` cycle and a beat 1 read never in a
       ``half_en`` cycle, because the DRS write takes the macros' address
       in those cycles.
     - ``divsync``: twelve rounds, each with a four-line read on every
       channel and a disagreeing pulse 90 to 123 root cycles later. The run
       stops on the assertion before the fix and passes after it.
   * - G7
     - STATUS bit 4 is set, and has been cleared once by a write since the
       last quarter reset, so its clear toggle is 0. ``rst_qtr_n`` alone
       then leaves the toggle at 0, it flips at quarter edge 3, and the half
       domain clears the bit at quarter edge 4. The quarter-domain copy is
       live from quarter edge 4 and takes the old 1 there, so a STATUS read
       captured at quarter edge 4 returns 0x10, although the reset clears
       every event dated at or before quarter edge 3. Bits 0 to 3 clear two
       root edges after the flip and read 0.
     - moderate
     - The copy of bit 4 is 0 while the toggle value that
       ``cxb_m2s_credits`` has acted on (``clr_credit_done``) differs from
       the clear toggle. Disagreeing pulses captured at quarter edges 3 and
       4 leave no half edge between quarter edges 3, 4 and 5, so the clear
       comes at quarter edge 5, where a copy held for one more quarter
       cycle would still take the 1.
     - ``reset_qtr``: STATUS reads captured at quarter edges 3, 4 and 5
       after the reset, and at quarter edge 5 with those two pulses. The
       read at quarter edge 4 and the one after the pulses return bit 4 at
       1 before the fix and 0 after it.
   * - G8
     - Two disagreeing ``div_sync`` pulses are captured at root edges s and
       s+3, with a half edge at s+1. The next half and quarter edge is s+9.
       A Req return launched at s+1 that takes the counter past 255 is
       captured at s+9 and counted at s+11. A STATUS read captured at
       quarter edge q = s+9 returns bit 4 at 0, although the event is dated
       q-8 and *Interface*, "Register port" says that a read includes it.
       With one pulse a half cycle is at most six root cycles long and the
       window holds.
     - minor
     - *Interface*, "Register port" states that its windows are counted in
       root edges while no disagreeing pulse is captured between the event
       and the edge that bounds the window, and that such pulses widen them
       by the root cycles by which the half cycles that they lengthen exceed
       two, with this case as its example.
     - not covered by a testbench run, a change of the document only

The review also checked, and found consistent, the root hold against root
resets of 1 to 12 and more root cycles at every position in half cycles of
2 to 33 root cycles made by single, two-cycle and back-to-back pulses, the
three half-edge strobes in every such half cycle, the bank reads against the
data that the packer still holds, the credit counters and bit 4 against the
counting rule of *Interface*, "Credits and ready" with returns at the
counters' edges (254, 255 and 0), with and without ``cxl_link_ready``, and
with a set at the edge of a clear, the clear and read windows of bit 4 with
divided cycles of normal length, bit 4 after ``rst_half_n``, and the ID and
STATUS reads at quarter edge 3 after each reset. Changes of ``test_mode``
and ``scan_en`` outside a reset of every domain, overlapping resets in the
testbench, the routed netlists and a build at 32 channels were not checked.

Status as built
---------------

S1 to S5 are fixed in the design as built. S1 is fixed by the exact divider
edges for agreeing and disagreeing ``div_sync`` pulses and by the
``div_phase`` output. S2 is fixed by the ready levels both ways. S3 is
fixed by the same-hash hold in the write combiner. S4 is fixed by resetting
the bank-read part of the write combiner with the half reset. S5 is fixed
as a rule on the link layer, which must drain before it raises
``cxl_link_ready``. The bridge cannot check that rule alone, so it is
stated in *Interface*, section "Credits and ready".
