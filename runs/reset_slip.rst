Root reset in a lengthened half cycle
=====================================

The packer chooses a read or a write at each half edge from candidates that
the write combiner registered at the half edge before. A root reset clears
the rings, and ``root_hold`` (the synchronized root reset and one root cycle
after it) keeps the packer from choosing while it is high. The packer reads
``root_hold`` only in the last root cycle of the half cycle, which is enough
while a half cycle is two root cycles long. A disagreeing ``div_sync`` pulse
lengthens one half cycle to five root cycles (*Specification*, "Divider
phase"). A root reset that ends two or more root cycles before the end of
that half cycle is then invisible to the choice, and a candidate registered
before the reset is chosen after the ring was cleared. This breaks the
``rst_root_n`` row of *Interface*, "Resets" (reads and writes that had not
issued are dropped) and rule 7 of *Specification*, "Model-checking results"
(the packer issues an entry only while it is still valid). The pipeline model
of releases 1.2 and 1.3 had no lengthened half cycle, so it could not find the
case, and the proof of *Mutant 102 proof* assumed the rule. Release 2.0's
model and proof take both in (*Model checking* and *Mutant 102 proof*,
"Release 2.0").

The stimulus is within the interface. Each reset may be asserted alone in
mid-traffic, with no minimum width (*Interface*, "Resets"), and the response
to a disagreeing pulse with the divided clocks running is specified
(*Interface*, "Divider sync and phase", and the ``phase_slip`` bit).
*Specification*, "Divider phase" describes the chiplet pulsing ``div_sync``
while the divided domains are in reset, which is the use in the reset
sequence of *Integration notes*, and in that use the case cannot arise.

Runs
----

Two testbench runs place the pulse and a one-cycle ``rst_root_n`` relative to
the launch of line 0 of a four-line burst, whose lines issue at every second
half edge. The pulse is captured one root cycle before the half edge at which
line 2 becomes a candidate, and the reset falls 2, 3 or 4 root cycles after
line 0's launch (``+slip_offset=N`` selects one). ``reset_slip`` probes a
read, and ``reset_slip_write`` a write whose data beats come every second
root cycle. ``+slip_sync=0`` runs the same resets without the pulse, as a
control. Each run checks that no MemRd or MemWr names a line chosen after the
reset ended, that a dropped read sends no line west, that every issued write
gets its data and NDR, and that a later two-line burst on the channel
completes with its own data. Neither run is in the default run lists or the
sign-off bench list, because both fail on the RTL of releases 1.2 and 1.3.

From ``make sim-verilator RANDOM_START_SEEDS= BENCH_RUNS=...`` on commit
704774d (release 1.2's RTL):

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - First error
   * - ``reset_slip``, offset 2, 3, 4
     - FAIL
     - ``cxb_wcomb.sv:624``: read issued on channel 2, 3, 4 without a read
       at the ring tail
   * - ``reset_slip_write``, offset 2, 3, 4
     - FAIL
     - ``cxb_packer.sv:672``: buffer 32, 48, 64 issued while outstanding
   * - ``reset_slip:slip_sync=0``
     - PASS
     -
   * - ``reset_slip_write:slip_sync=0``
     - PASS
     -

Each offset was run alone. Without ``+slip_offset`` a run tries the offsets
in turn and stops at the first failure. The runs at offset 2 and the controls
fail and pass in the same way on the patched sources of release 1.3 (``make
eco-sim``). The four-state simulator does not stop at an
assertion, so it shows the effect at the ports (``make sim``, offset 2)::

    ERROR slot 72: MemRd tag 11 for line 2 of a read dropped by the root reset: chosen at slot 70 and launched at slot 72, after rst_root_n fell at slot 63 and rose at slot 64
    ERROR slot 136: unexpected TX line on channel 2
    ERROR slot 76: MemWr buffer 32 for line 2 of a write dropped by the root reset: chosen at slot 74 and launched at slot 76, after rst_root_n fell at slot 67 and rose at slot 68
    ERROR slot 78: MemWr data for buffer 32 address 0e2fb4c29312: 7b50b5d99ed790f8fa9abff2cf0d80e5..., expected 85c7c54c4e053ed61c6d217270e609d5...

For the read, the stale issue leaves the channel's issued-line count at one,
so the next two-line read on the channel issues one line and never
completes. For the write, the buffer index is the cleared ring's first
buffer, still outstanding for line 0, and the MemWr carries line 0's data to
line 2's address, since the tail address register is not reset. The write
combiner's pending count then wraps, the later write never issues, and
reads behind it pass it and return old data. The credit checks raised no
error in any run.

Effect on the releases
----------------------

Releases 1.2 and 1.3 hold the fault. It was found after release 1.3's
change had been planned and built, and no metal-only fix was tried. Until a
release corrects it, the chiplet must pulse ``div_sync`` only while the
divided domains are in reset, as the reset sequence does, which the control
runs stand for. A pulse that disagrees in mid-traffic sets ``phase_slip``,
and software that sees the bit cannot tell whether a root reset fell inside
the lengthened half cycle.

A later release should make ``root_hold`` sticky from its rise to the
next half edge, so that the packer sees a root reset in any root cycle of the
half cycle, and add both runs to the default lists.

Release 2.0
-----------

The runs now cover every case listed as unchecked above, in 50 cases. The
pulse is captured in an odd divider phase, so it always disagrees, and the
root reset is placed relative to the launch of a probed flit. Cases 0 to 15
and 27 to 44 and 47 form ``reset_slip`` (reads, and writes whose lines issue
every second half edge), and the other 15 form ``reset_slip_burst``.
``reset_slip_write`` runs the write cases of ``reset_slip`` alone.

.. list-table::
   :header-rows: 1

   * - Cases
     - Stimulus
   * - 0 to 5
     - One-cycle root reset at offsets 2, 3 and 4, read and write, as before.
   * - 6 to 15
     - Root reset of 2, 3, 5, 7 and 9 root cycles from offset 2. The long
       half cycle ends at offset 9, so the longest reset outlasts it.
   * - 16 to 20
     - Full-rate writes on two channels, held by RwD credits and then
       released so that they leave two MemWr to a flit. The first such flit
       is the probe.
   * - 21 to 26
     - A four-line full-rate write, whose lines issue at consecutive half
       edges, with the pulse captured one or three root cycles after line 0
       leaves.
   * - 27 to 34
     - A two-line read whose command is captured inside the long half cycle,
       after the reset (offsets 5 to 8) or before it (reset at offset 6),
       on the probed channel for a read and on another channel for a write.
   * - 35 to 42
     - ``rst_half_n`` or ``rst_qtr_n`` overlapping the root reset, from
       before it to well after it, or starting inside it.
   * - 43 to 46, 52, 55
     - The pulse alone with no reset, for each kind of traffic.
   * - 47
     - A one-line read on the probed channel whose command is launched at
       offset 6, two root cycles into the long half cycle and after the
       one-cycle reset at offset 2.

A line accepted before the reset and chosen at the third root edge after
its release or later now fails any case, whichever channel it belongs to.
Every case runs whole, so a run reports every failing offset, and
``+slip_index=N`` runs one case.

With the testbench built by ``make sim-verilator`` with ``RTL_SOURCES`` set to
each RTL, one case
at a time (``+test=reset_slip+reset_slip_burst +slip_index=N``):

.. list-table::
   :header-rows: 1

   * - RTL
     - Failing cases
   * - Release 1.2 with release 1.3's patch and ID 0xCB03_00NN
     - 35 of 49: 0 to 9, 16 to 26, 28 to 30, 33, 34, 38 to 42, 45, 46, 52
       and 55
   * - Root-hold fix and credit unit (7ed315d)
     - 15 of 49: 16 to 26, 45, 46, 52 and 55
   * - Write-data fix (003290d), and the merged branch (cf6c200)
     - none

On the RTL of release 1.2, resets of 5 root cycles or more pass, because
they reach the last root cycle of the long half cycle in which the packer
reads ``root_hold``. Case 38 fails there only through an assertion of the
RTL (``buffer 32 issued while outstanding``), since the overlapping half
reset retires the writes without their NDR. The root-hold fix passes every
root-reset case but fails all the full-rate and paired writes, with the
pulse alone as well::

    ERROR slot 74 (65712): MemWr data for buffer 162 address 099479ca6a72: ef228d439921157f8b055ae73dbf2a76..., expected 85c7...

The same 128-bit data slot left in the flits at the end of the long half
cycle and at the half edge after it. The write-data fix, which keeps the
packer's bank reads to the last two root cycles of a half cycle, passes all
49 cases, and ``reset_slip_burst`` then joined the lists.

The sign-off list runs the three as one entry,
``+test=reset_root+reset_slip+reset_slip_burst``, so that it stays at
twelve runs, and the same entry is in ``BENCH_RUNS`` and
``RANDOM_START_RUNS``. ``make sim-misses`` is gone. On the branch merged with the RTL of
cf6c200, ``make sim-verilator`` passes all 12 runs and the 16 random-start
runs, ``make sim`` passes all 12 runs in the four-state simulator, and
``signoff run signoff/cxb.toml --only design,bench`` passes both groups (14
of 14 and 16 of 16 items, ``rtl_simulation_s`` 5.66). Times from ``make
sim-verilator``:

.. list-table::
   :header-rows: 1

   * - Run
     - Time (ms)
   * - ``reset_root+reset_slip+reset_slip_burst``
     - 3361
   * - the other eleven
     - 6827
   * - all twelve
     - 10188

Case 47 was added later as the exact trace of ``pipe_reset_last_cycle_new``
(*Model checking*, "Stale issue after a root reset"). Case 28 has the same
timing with a two-line read. Both were run alone on the RTL of f798db5
(release 1.2) with its ID value set to 0xCB03_00NN, and on this branch's
RTL:

.. list-table::
   :header-rows: 1

   * - RTL
     - Case 28
     - Case 47
   * - Release 1.2, ID 0xCB03_00NN
     - FAIL
     - FAIL
   * - Release 2.0
     - PASS
     - PASS

On release 1.2 line 2 of the dropped read is chosen at the half edge that
ends the long half cycle, and the read that arrived after the reset returns
another line's data::

    ERROR slot 72 (63936): MemRd tag 47 for line 2 of a read dropped by the root reset: chosen at slot 70 and launched at slot 72, after rst_root_n fell at slot 63 and rose at slot 64
    ERROR slot 148 (131424): TX line on channel 11 for address 0b557e0b3278: err 0 data 58fe4c3c..., expected err 0 data c1de1c49... (mode 0)

The run then stops when the case's traffic does not complete. With case 47
the entry ``reset_root+reset_slip+reset_slip_burst`` took 2588 ms in ``make
sim-verilator``, and all twelve runs 9936 ms.

Credit overflow detection
-------------------------

*Interface*, section "Credits and ready", now gives the half edge at which
a return and a message meet the counter, and the testbench models both
counters from it (*Specification*, "Verification"). The ``flow`` run adds
two stimuli. A return of 3 on a counter at 253 is launched three half
cycles ahead of a lone message's flit, where it nets with the message's
credit to 255, and four half cycles ahead, where it takes the counter to
256. Returns of 3 on a Req counter at 255 are launched with
``cxl_link_ready`` and ``rst_half_n`` falling at the same half edge, in
both divider phases, with a STATUS read captured 4 to 20 root cycles
later.

Each wrong detection was applied to ``cxb_m2s_credits.sv`` in copies of
the RTL of 003290d and of cf6c200, and the twelve runs were run on each,
with the same result:

.. list-table::
   :header-rows: 1

   * - Detection
     - Failing runs
     - First error
   * - Without the ready term
     - ``flow``
     - ``register 00c read 00000010, expected 00000000``, from the read
       captured 6 root cycles after a half reset that fell at a half edge
       that is not a quarter edge (1 of the 8 trials)
   * - Without the issue term
     - ``flow``
     - the same message, from the read after the return launched three
       half cycles ahead of the lone MemRd
   * - As in the RTL
     - none
     -

The wrong version without the ready term is seen only in the half cycle
before the half reset clears the bit, so the check depends on where the
reset synchronizer and the STATUS copy place that half cycle. No formal
proof of the credit unit was written, because both wrong versions fail a
port-level run.

Not checked
-----------

- The routed netlists (``make gatesim-final`` and sign-off's gate-level
  runs) and a build at 32 channels.
- A half reset shorter than two half edges inside the long half cycle.
  *Interface* does not say when ``cxl_bridge_ready`` falls for it, and the
  testbench expects it low from the release.
- Paired writes on every channel pair. Channels 11 and 15 were not seen to
  leave in pairs under the same stimulus, so the cases use pairs that do.
