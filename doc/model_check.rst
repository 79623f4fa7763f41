Model checking
==============

The ordering and replay rules of the bridge are checked by two Murphi models in ``formal/``,
run by the Rumur model checker through ``make model``. Each model is written at the smallest
size at which requests collide. Each design rule that a model holds has a constant, and a run
with that constant turned off must find the failure that the rule prevents. ``make model``
builds every run under ``build/model/``, uses two threads per run, stops a run after five
minutes, and fails when a model does not build, a design run finds an error, or a variant run
does not find its own error.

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
     - 2 (the address hash is the address)
   * - states, run time
     - 10,192,365 states, 173 s with two threads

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
for two cycles. The issue takes the oldest entry of the live ring that the candidate names,
qualified by that entry's valid bit.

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
   * - packer cut, states and run time
     - 15,674,760 states, 226 s with two threads
   * - egress cut, states and run time
     - 1,121,931 states, 14 s with two threads

The model checks the properties of the message model that apply to one domain, and also that
no tag is given to two reads, no credit is spent that the counter does not hold, and no line is
sent twice, neither a MemWr nor a line west.

The full pipeline model ran past five minutes, so it is checked in two cuts. The packer cut
has writes and an egress that releases a ready head line at once. The egress cut has the
pipelined egress and reads only.

What the models leave out
-------------------------

Both models leave out multi-line commands, malformed bursts, the register port and its
reset, the XOFF threshold (a command arrives only when its ring has a free entry), MemWr data
slots and the bank reads, DRS data slots and the S2M credits. The S2M credits only pace the
device, because the unpacker accepts every S2M flit.

The message model merges the link's M2S buffer with the device, so a credit can return as soon
as its counter is zero. The shared tag pool is left out there and checked in the pipeline
model. Both resets are never asserted together.

The pipeline model leaves out the resets, which the message model covers. It moves the
command rings and the egress in half-rate steps, takes at most one input event a cycle
(a command, an NDR, a DRS or one credit), and uses fixed-priority arbiters. With one RwD credit
the write mask is shown to be needed only by a variant with two RwD credits, and the design
run with two RwD credits is not checked.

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
#. The read case of the channel mask (R1, W1, R2) needs a ring of three entries and two Req
   credits. With two entries R2 is not in the ring in the cycle after R1 issues, and with one
   Req credit the countdown alone stops R2.

Runs and counterexamples
------------------------

The design runs find no error. Each variant run turns one rule off and finds the failure
below. Each failure is covered by a testbench run.

.. list-table::
   :header-rows: 1

   * - run
     - rule turned off
     - failure found
     - testbench run
   * - ``msgs``
     - none
     - none
     -
   * - ``msgs_no_drain``
     - link drains before ready
     - A MemWr or MemRd reaches the device, a half reset retires it, the link raises ready
       without draining, and the late NDR or DRS names a buffer or tag that is not
       outstanding. The search meets either one first, depending on thread timing.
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
   * - ``pipe_packer``
     - none
     - none
     -
   * - ``pipe_egress``
     - none
     - none
     -
   * - ``pipe_no_read_mask``
     - read mask
     - Channel 0 holds R1, W1, R2. R1 issues, and in the next cycle the stale candidate issues
       R2 before W1 has its NDR.
     - ``hazard``
   * - ``pipe_no_write_mask``
     - write mask (two RwD credits)
     - W1 issues, and in the next cycle the stale candidate issues W2 of the same line.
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
