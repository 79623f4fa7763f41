Model checking
==============

The ordering and replay rules of the bridge are checked by two Murphi models in ``formal/``,
run by the Rumur model checker through ``make model``. Each model is written at the smallest
size at which requests collide. Each design rule that a model holds has a constant, and a run
with that constant turned off must find the failure that the rule prevents. ``make model``
builds every run under ``build/model/``, uses two threads per run and one for a run that must
fail, so that its trace is a shortest one. It stops a run after five minutes, and fails when a
model does not build, a design run finds an error or runs out of time, or a variant run does
not find its own error.

Message model
-------------

``formal/cxb_msgs.m`` holds the messages between the bridge and the link layer. The bridge side
has the command rings, the buffer and read-tag outstanding bits, the tag lists and the two M2S
credit counters. The link side carries MemWr and MemRd to a device that answers with NDR and DRS
in any order. Either reset can be asserted alone at any point and held for any time. A half
reset also resets the link layer, which must drain every earlier transaction before it raises
``cxl_link_ready``. The bridge takes no S2M message and issues nothing until it has sampled
``cxl_link_ready`` high. A message that arrives where the bridge state does not expect it is an
error.

.. list-table:: Size
   :header-rows: 1

   * - item
     - size
   * - channels
     - 2 (channel 1 sends one-line reads only)
   * - ring entries a channel
     - 2
   * - read tags
     - 2 reserved for channel 0, 1 for channel 1
   * - M2S credits
     - 1 Req, 1 RwD
   * - lines
     - 2 (the hold compares lines, as the RTL does after its address check,
       whose wait is left out)
   * - states, run time (``msgs``)
     - 10,192,365 states, 170 s with two threads
   * - states, run time (``msgs_live``, one line)
     - 1,734,417 states, 63 s with two threads

The model checks these properties:

* A MemRd issues only when every earlier write of its channel has its NDR. A write retired by a
  half reset and still held by the link counts as an earlier write.
* A MemWr issues only when no earlier write of its channel to the same line is still in flight,
  and the device applies two writes of one line in their arrival order, so the later one wins.
* No MemWr or MemRd names a buffer or tag for which a message may still arrive.
* Every NDR names an outstanding buffer whose entry was issued (or a ring closed by a root
  reset), and every DRS names an outstanding tag whose line has not arrived.
* Lines leave west in request order, each exactly once, and never while their DRS may arrive.
* From every state, channel 0 can finish all its work, also while ``ilk_tx_xoff[1]`` is held
  high for ever, and channel 1 can finish unless it is held (liveness).

Pipeline model
--------------

``formal/cxb_pipe.m`` holds the packer and the egress cycle by cycle at the half rate. The
write candidate, the read candidates, the tag offer, the credit-available bits and the
egress head-ready bits are registers computed in the cycle before their use. A channel that
issued a MemRd is masked from the next read choice, and a channel that issued a MemWr from the
next write choice. A channel that issued either is masked from both, as the plan states. The
tag offer and the credit-available bits are computed from the values after this cycle's use.
The egress picks from its registered head-ready bits. The tag list pops the line one cycle
after the pick, and the line-ready bit stays set until the pop, so a picked channel is masked
for two cycles. As in the RTL, the issue is not qualified by the live ring. It takes the oldest
entry of the ring that the candidate names, and the model checks that this entry exists and
was in the ring when the candidate was registered.

In the reset cut the root domain is stepped cycle by cycle inside each half cycle. A half
cycle lasts two root cycles, or five or six after a disagreeing ``div_sync`` pulse (six when
the pulse is captured at a half edge), and any half cycle may be lengthened. The synchronized
root reset rises and falls at any root edge, so it lasts any number of root cycles. Each root
edge in reset clears the command rings and the tag lists. A tag that awaits its DRS stays busy
until the DRS is discarded, and ring 0 stays closed until none of its buffers is outstanding.
No command arrives and no line leaves west while the reset is asserted. The write combiner
masks its candidates with ``root_hold`` (the reset and one root cycle after it) in the last
root cycle of the half cycle, and the tag offer is registered invalid while the reset is
asserted. The packer blocks its choice when it sees the hold. The constant ``STICKY_HOLD``
selects the rule: the fix holds from the reset's rise to the next half edge, and release 1.2
reads ``root_hold`` only in the last root cycle of the half cycle.

.. list-table:: Size
   :header-rows: 1

   * - item
     - size
   * - channels
     - 2 (channel 1 sends one-line reads only, one in its ring at a time)
   * - ring entries of channel 0
     - 3
   * - read tags
     - one reserved for each channel and one shared
   * - tag list a channel
     - 2
   * - M2S credits
     - 2 Req, 1 RwD
   * - lines
     - 2
   * - packer cut, states and run time (``pipe_packer``)
     - 15,674,760 states, 213 s with two threads
   * - packer cut with rings of 2 (``pipe_packer_live``)
     - 1,484,408 states, 51 s with two threads
   * - egress cut, states and run time (``pipe_egress``)
     - 1,121,931 states, 32 s with two threads
   * - reset cut
     - channel 0 only, ring of 3, credits and tags as above
   * - reset cut, states and run time (``pipe_reset``)
     - 7,850,664 states, 204 s with two threads

The model checks the properties of the message model that apply to one domain, and also that
no tag is given to two reads, no credit is spent that the counter does not hold, and no line is
sent twice, neither a MemWr nor a line west.

The full pipeline model ran past five minutes, so it is checked in three cuts. The packer cut
has writes and an egress that releases a ready head line at once. The egress cut has the
pipelined egress and reads only. The reset cut is the packer cut with root cycles, lengthened
half cycles and root resets, and with channel 1 left idle, because two channels ran past ten
minutes even with rings of two entries.

The figures are from one ``make model`` run of commit 7b93134 with Rumur 2025.02.02, in which
every run passed. The machine was shared, and an earlier run of the same states was up to a
seventh faster. With that version the liveness proof took longer
than the search. The message model ran past six minutes and the packer cut took 570 s, so
``msgs`` and ``pipe_packer`` check safety only (``CHECK_LIVENESS`` off), and ``msgs_live``
and ``pipe_packer_live`` prove the liveness properties at the smaller size given above. The
egress and reset cuts prove them at full size. A copy of ``pipe_packer_live`` in which Req
credits never return fails both liveness properties when deadlock detection is off.

What the models leave out
-------------------------

Both models leave out multi-line commands, malformed bursts, the register port and its
reset, the XOFF threshold (a command arrives only when its ring has a free entry), MemWr data
slots and the bank reads, DRS data slots and the S2M credits. The S2M credits only pace the
device, because the unpacker accepts every S2M flit.

The message model merges the link's M2S buffer with the device, so a credit can return as soon
as its counter is zero. The shared tag pool is left out there and checked in the pipeline
model. Both resets are never asserted together.

The pipeline model leaves out the half reset, which the message model covers, and checks the
root reset only in the reset cut, with one channel and the egress that releases a line at
once. It moves the command rings and the egress in half-rate steps, apart from the root reset,
and applies an issue at the half edge, not in the first root cycle after it. It takes at most
one input event a half cycle (a command, an NDR, a DRS or one credit), and a write command
arrives with its line complete, so a stale issue of an incomplete line shows as an issue of an
entry newer than its candidate. It uses fixed-priority arbiters. The second write header of a
flit (a second channel's write) and the candidate for a write's next line are not modelled.
Two ``div_sync`` pulses less than six root cycles apart, which lengthen a half cycle further,
are left out. With one RwD credit the write mask is shown to be needed only by a variant with
two RwD credits, and the design run with two RwD credits is not checked.

Rules that the models decided
-----------------------------

The specification states each of these rules.

#. A write that a half reset retires counts as completed in its ring entry. The entry is
   freed when it reaches the tail, in ring order, as after an NDR.
#. After a half reset the link layer drains or cancels every earlier transaction before it
   raises ``cxl_link_ready``. The bridge issues nothing and takes no S2M flit until it has
   sampled ``cxl_link_ready`` high.
#. A ring entry may be allocated again while the link still drains a retired write that named
   it, because no response reaches the bridge before ``cxl_link_ready``. A buffer or tag is
   reused only when a new message names it, and that never happens while a message naming it
   may still arrive.
#. After a root reset an NDR for a cleared entry is consumed and clears the buffer's
   outstanding bit. A DRS for a tag whose list was cleared is consumed and discarded, and the
   tag is free only then. The tag offer excludes every tag whose outstanding bit is set.
#. After a root reset a channel's ring stays closed until none of its buffers is outstanding.
#. The same-line hold compares a MemWr against every earlier write of its channel that awaits
   its NDR.
#. The packer issues the oldest waiting read or the oldest complete write of the live ring
   when the registered candidate allows it, and only when that entry is valid.
#. The tag offer registered at an edge excludes the tag issued in the cycle that ends at that
   edge. The credit-available bits are computed from the counter's next value.
#. The egress masks a channel from the cycle after its pick until a head-ready bit computed
   after the pop is in use, two cycles when the pop follows the pick by one cycle.
#. A channel that issued is masked from the next choice even when nothing waits behind the
   issued entry, because its stale candidate would issue the entry again. With one credit of
   the class the countdown alone stops it, so the variants run with two.
#. The packer holds its choice from a root reset's rise to the next half edge. A candidate
   registered before the reset is then never used after the ring was cleared, however long
   the half cycle and wherever the reset falls in it.

Runs and counterexamples
------------------------

The design runs find no error. Each variant run turns one rule off and finds the failure
below. Each failure is covered by a testbench run. The two testbench runs of the root reset
fail on the RTL of releases 1.2 and 1.3 (*Runs*, "Root reset in a lengthened half cycle").

.. list-table::
   :header-rows: 1

   * - run
     - rule turned off
     - failure found
     - testbench run
   * - ``msgs``, ``msgs_live``
     - none
     - none
     -
   * - ``msgs_no_drain``
     - link drains before ready
     - A MemWr or MemRd reaches the device, a half reset retires it, the link raises ready
       without draining, and the late NDR or DRS names a buffer or tag that is not
       outstanding. The search with one thread meets the NDR first.
     - ``reset_half``, ``ready``
   * - ``msgs_no_ring_wait``
     - ring closed after root reset
     - A MemWr issues, a root reset clears the ring, the ring reopens, and the NDR arrives
       for an entry that was not issued.
     - ``reset_root``
   * - ``msgs_no_hash_hold``
     - same-line hold
     - Two writes of one line in channel 0 are in flight together.
     - ``hazard``
   * - ``pipe_packer``, ``pipe_packer_live``
     - none
     - none
     -
   * - ``pipe_egress``
     - none
     - none
     -
   * - ``pipe_no_read_mask``
     - read mask
     - A lone read issues with one of two Req credits, and in the next cycle its stale
       candidate issues again with no read waiting.
     - ``hazard``
   * - ``pipe_no_write_mask``
     - write mask (two RwD credits)
     - A lone write issues with one of two RwD credits, and in the next cycle its stale
       candidate issues again with no complete write waiting.
     - ``hazard``
   * - ``pipe_no_tag_countdown``
     - tag countdown
     - With both reserved tags busy, one channel takes the shared tag and the other is offered
       it again in the next cycle.
     - ``flow``, ``random``
   * - ``pipe_no_credit_countdown``
     - credit countdown
     - Channel 0 issues a MemRd with the only Req credit, and channel 1 issues one in the next
       cycle from the stale credit-available bit.
     - ``flow``
   * - ``pipe_egress_no_mask``
     - egress mask
     - The head line is picked again before its pop and is sent twice.
     - ``flow``, ``random``
   * - ``pipe_egress_short_mask``
     - second egress mask cycle
     - The stale head-ready bit releases the next line before its data or from an empty list.
     - ``flow``, ``random``
   * - ``pipe_reset``
     - none
     - none
     -
   * - ``pipe_reset_last_cycle_read``
     - hold to the next half edge (reads only)
     - A read issued for an entry that the root reset dropped, as traced below.
     - ``reset_slip``
   * - ``pipe_reset_last_cycle_write``
     - hold to the next half edge (writes only)
     - A write issued for an entry that the root reset dropped, as traced below.
     - ``reset_slip_write``
   * - ``pipe_reset_last_cycle_new``
     - hold to the next half edge (reads only, issue qualified by a waiting entry)
     - A read that arrived after the reset is issued from the stale candidate, as below.
     - ``reset_slip``

Stale issue after a root reset
------------------------------

Both runs with release 1.2's rule find the same shortest trace, one with a read and one with a
write. Half edges are numbered H0, H1 and H2, and root cycles inside the long half cycle 0 to 4.

#. A one-line read (or write) arrives on channel 0 and is registered as a candidate at H0. Its
   Req (or RwD) credit returns after H0, so the choice at H1 cannot take it.
#. At H1 the candidate and the credit are registered. A disagreeing ``div_sync`` pulse was
   captured in the root cycle before H1, so the half cycle after H1 lasts five root cycles.
#. The synchronized root reset is high in root cycle 0 and clears the ring at its end.
   ``root_hold`` is high in root cycles 0 and 1.
#. In root cycle 4 the hold is low, so at H2 the packer issues from the candidate of H1, and
   the issue finds no entry in the ring.

This is the case of ``reset_slip`` and ``reset_slip_write`` at offset 2. There the pulse is
captured one root cycle before the half edge at which line 2 becomes a candidate (H1). In the
recorded read at offset 2, line 0 is launched at root cycle 61, ``rst_root_n`` is low in root
cycle 63, and the two-flop synchronizer holds the reset high in root cycle 65. The long half
cycle runs from the half edge at 65 to the one at 70, so the reset falls in its root cycle 0,
and line 2 is chosen at 70 as at H2. The runs' offsets 3 and 4 put the reset in root cycles 1
and 2. The model's read is a lone line rather than line 2 of a burst, and its candidate was
held back at H1 by the credit rather than by the previous line's issue, which changes nothing
in the packer's choice at H2. The offsets 3 and 4, resets of two and three root cycles, and
the six-cycle half cycle are in the reachable states of the runs with release 1.2's rule, but
each run stops at its first error. With the fix's rule ``pipe_reset`` reaches all of them and
finds no error.

A second form needs a command that arrives after the reset inside the long half cycle. The run
``pipe_reset_last_cycle_new`` finds it with release 1.2's rule, reads only, and the issue
qualified by a waiting entry (``ISSUE_NEEDS_ENTRY``) so that the first form cannot occur. A read
arrives, the reset clears it in root cycle 0 as above, a new read arrives in root cycle 1, and
at H2 the stale candidate issues the new entry, which was never registered as a candidate.
In the RTL the stale issue takes the new entry before its address is known to be loaded.

Case 47 of ``reset_slip`` has this form. It is the case at offset 2 with a one-line read
added on the same channel, which needs no NDR for its ring to reopen. With h the half edge at
which line 2 becomes a candidate, root cycle by root cycle:

.. list-table::
   :header-rows: 1

   * - root cycle
     - stimulus
   * - h-2
     - ``rst_root_n`` low for this cycle only, ``div_sync`` high for this cycle only
   * - h-1
     - the edge that starts this cycle captures ``div_sync``, which disagrees
   * - h
     - the synchronized root reset is high, the long half cycle begins
   * - h+2
     - RX command beat (SOP and EOP) of a one-line read on the same channel, the first beat
       accepted after the reset (edge 3 after the rise of ``rst_root_n``, *Interface*,
       "Resets")
   * - h+5
     - half edge H2, where release 1.2 issues the stale candidate

The run must see no MemRd chosen at h+5, the new read's MemRd chosen at h+7 or later with its
own address, its line sent west once, and no line of the dropped burst sent
west. On the RTL of release 1.2, line 2 of the dropped read is chosen at h+5 (root edge 70),
the new read's TX line carries another line's data, and the run stops when its traffic does
not complete. Case 28 has the same timing with a two-line read and fails in the same way.
