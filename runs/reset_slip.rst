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
has no lengthened half cycle, so it could not find the case, and the proof of
*Mutant 102 proof* assumes the rule.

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

Not checked
-----------

- Pairing with a second channel's write (``take_w1``) and the path of a
  write's next line (``wr_next_q``).
- A new burst arriving inside the long half cycle, whose stale issue would
  carry that burst's own address.
- Longer root resets, random starts of the two runs, the routed netlists and
  a build at 32 channels.
