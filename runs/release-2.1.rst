Release 2.1
===========

Release 2.1 of ``cxb`` mends three faults of release 2.0's RTL and builds a
new layout from synthesis on, with the flow scripts of release 2.0
unchanged. Its ID register reads 0xCB04_00NN. The whole run R17, the
release run S17 and the hand-off run H12 ran one after the other from one
clean checkout of commit 56eedd7 (tag ``v2.1``), with ``build/`` a fresh
folder outside it.

Read line sent before its own DRS
---------------------------------

After a root reset drops a read line, its tag stays busy until the DRS
arrives, and that DRS is discarded. When the link layer launched the flit
with the dropped line's last data slot at half edge h and ``rst_half_n``
fell 0 or 1 root cycle after h, the bridge's synchronizer sampled the fall
at the next half edge and the line reached the reorder tracker in the
first half cycle of the half reset. The unpacker loads ``drs_valid`` at
that same half edge. In the first root cycle of that half cycle the reset
cleared the tag's outstanding and orphan bits, and in the second the DRS's
second write set ``ready`` for the tag, which was free by then. ``ready``
is cleared only by a pop, so when the tag was issued again to a read queued
behind another line of its channel, the pop of the line ahead released the
new line west with ``ilk_tx_err`` at 0, before its own DRS and with stale
data. A root and a half reset together 0 or 1 root cycle after the
completing flit, and a root reset 1 or 2 cycles after such a half reset,
gave the same fault.

A DRS now sets ``ready`` only for an outstanding tag (``cxb_rob``), and an
assertion checks that every ready tag is busy. The NDR path, the credit
unit and the unpacker keep all their state in the half domain, where the
reset and the message act at the same half edge and the reset wins, so no
other path needed a change.

The ``reset_half`` run has 19 new cases: the device holds every DRS or NDR
and sends one, with ``rst_half_n`` falling 0, 1 or 2 root cycles after the
flit with its last slot, a root reset before it, with it or 1 to 3 cycles
after it, and a link layer whose own synchronizer lags. The tag is then
issued again behind a held line, and a new monitor check fails a line sent
with ``ilk_tx_err`` at 0 before the last DRS slot of its own MemRd. On
release 2.0's RTL nine cases fail, at 16 and 32 channels, first on the
scoreboard's data compare. The lagging link layer's case passes there too,
because in the RTL the bridge samples the fall at the edge that launches
the flit and drops the DRS. The race needs the fall sampled a half edge
later, which is the first case.

Writes held by the address hash
-------------------------------

A write was held while any outstanding write of its channel had the same
4-bit address hash, and every later write of the channel waited behind it.
At a round trip of 296 root cycles about eight lines of a channel are
outstanding, so about 40% of lines at random addresses waited up to a
round trip. The hash now only selects the outstanding writes that may hold
the candidate's line. Each of them is read from the address macro and
compared with the candidate's full line address, entries found to hold
another line are kept in a mask of the channel until the candidate moves,
and only a write to the same line holds the candidate until its NDR. The
line after the candidate is still offered only when no outstanding write
matches its hash.

Address macro loads behind a pointer
------------------------------------

A read command that reached the ring tail behind another took its line
address from the address macro, and the load started only when a pointer
that moved one channel a root cycle reached the channel, up to 16 root
cycles later. One channel then moved four lines in about 32 root cycles, so
reads on two channels reached 16 to 18 GB/s. The loads and the same-line
checks are now registered needs, two for each channel, served by a
round-robin arbiter in the next root cycle in which no command writes the
macro. A read that follows a read at the tail is loaded ahead, from the
issue of the tail entry's last line, so that its word lands as the tail
moves to it.

Throughput at the stated conditions
-----------------------------------

The bench's ``workload`` run had measured at a round trip of 100 root
cycles with eight sequential bursts a channel, so almost no line shared a
hash with an outstanding write. It now offers four-line bursts at random
line addresses from a fixed seed, one every ten root cycles round robin
over all channels, with a round trip of 296 root cycles (252 at 32
channels) and credits returned at once, for writes alone and for reads
alone over a 12,000-cycle window after 3,000 cycles of warm-up. It fails
below 28.8 GB/s and on any root cycle in which XOFF holds a write command
that the neighbour has ready (``write_xoff_cycles``). The rate is taken
between the mean completion times of the lines of the two halves of the
window, because the bench offers exactly the stated rate and a plain count
moves by one line. The new ``read_pair`` run, joined to ``latency``, sends
four-line reads alternating between channels 0 and 8, back to back, with a
round trip of 20 to 60 root cycles.

For these read runs the bench's link model holds a DRS header while the one
open line still needs all four data slots. Sending every header as soon as
the two-open-lines rule allows carries four lines in five flits, exactly
28.8 GB/s, and the two-channel figure then moved with the link model
between 28.4 and 29.2 GB/s. Holding the header carries five lines in six
flits (30 GB/s).

.. list-table:: Bench figures, 16 channels unless stated
   :header-rows: 1

   * - Run
     - Release 2.0 RTL (8447876)
     - Release 2.1 RTL
   * - ``workload`` writes
     - 22.98 GB/s, XOFF held a ready command in all 12,000 cycles
     - 28.80 GB/s, 0 cycles
   * - ``workload`` writes, 32 channels
     - 28.80 GB/s, 9,367 cycles held
     - 28.80 GB/s, 0 cycles
   * - ``workload`` reads
     - 28.82 GB/s
     - 28.82 GB/s
   * - ``read_pair``
     - 16.0 to 17.1 GB/s
     - 30.52 GB/s (29.07 at 32 channels)
   * - Latency, write and read
     - 9 and 9 root cycles
     - 9 and 9 root cycles

The release 2.0 column is from the new runs on that commit's RTL. The old
``workload`` gave 31.49 GB/s of writes there, because it sent bursts back
to back, and the new run cannot show headroom above the stated rate.

Bench changes with the mends
----------------------------

- The MemWr check fails a write only while an earlier write of its channel
  to the same line awaits its NDR, not one to the same hash.
- In ``malformed``, the faster frees let the neighbour launch a command
  inside the XOFF reaction window after a write burst cut short by an early
  EOP, whose dropped entries are freed in ring order behind outstanding
  ones. The ring was then short and four commands were dropped (DROP_CMD 13
  against 9), which *Interface*, "RX flow control", now states. The bench's
  neighbour launches a channel's next command only four root cycles after
  a cut burst's command beat, when XOFF counts it. The drop itself is not
  checked by the bench.
- The drop phase behind a held write now holds by a rewrite of the same
  line, since two lines with one hash no longer hold each other.

Whole runs R16 and R17
----------------------

The whole run R16 (``make signoff SIGNOFF_ARGS=--record``, 64 minutes)
built the layout from synthesis on a clean checkout of commit 8d15b23. Its
sign-off run ended SIGNOFF OPEN, with 27 checks passed and only the
'tool:' divsync row of ``signoff/pending`` open, and make exited 2 on two
of the project's own checks:

- The seed-2 and seed-4 mutant draws caught 25 of 30 each, under the bar of
  85%. The bench's same-line rewrites covered one channel only, so a lost
  hash match or a lost hold of the line after the candidate in another
  slot went unseen. ``hazard`` now rewrites a line on every ring slot of
  every channel at random addresses (*Testbench for the surviving
  mutants*, "Release 2.1").
- The latency check looked for the latency run's log under its old name
  after the run became ``latency+read_pair``. It now reads that log and
  also judges ``write_xoff_cycles`` and ``read_pair_gbps``.

The router's last pass in R16 listed 2,642 markers on M1 and M2 where the
supply rails meet the edges of the read-line and address macros (for
example ``VSS`` at ``u_rob.u_line0a`` near x = 79.8 um). No signal net is
among them, and sign-off's routing check found 0 violations and 0 shorts.
Release 2.0's layout V2, routed again from tag ``v2.0``, lists the same
2,642 markers, so the count of 0 router violations given for V2 counted
signal nets only.

The hand-off run H11 on R16's layout passed, with the setup and
clock-to-output figures of the views within 0.5 ps of the open timer's and
the hold times within 5.3 ps, at ``cxl_s2m_valid`` at the slow corner
(view 168.6 ps, open timer 163.3 ps).

The whole run R17 (``make signoff SIGNOFF_ARGS=--record``, 60 minutes)
ran from a clean checkout of commit 56eedd7 and exited 0. Its layout is
R16's, with the same DEF and netlist, and its sign-off record is R16's
line for line. The sign-off run ended SIGNOFF OPEN, with 27 checks passed
and only the 'tool:' divsync row open, which was tried again and fails at
the same scan edge. Every own check passed: the clock, SLVT, utilization,
latency, scan, capture and four-state checks, equivalence of the routed
netlist, the four routed-netlist runs, the risk paths and the spare cost.

::

    SIGNOFF OPEN cxb (not signed off): 27 passed; open: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults, record
    all 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    seed 2: all 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    seed 2: control 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    seed 4: all 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
    seed 4: control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    check-latency: write_gbps 28.80 GB/s (min 28.8) PASS
    check-latency: write_xoff_cycles 0 cycles (max 0) PASS
    check-latency: read_pair_gbps 30.52 GB/s (min 28.8) PASS
    spare cost: clk_half<->clk_qtr skew  12.60 ps with spares, 11.80 ps without, +0.80 (at most +3.0) PASS

The release run S17 (``signoff run signoff/cxb.toml --release``, 56
minutes) on the same build ended SIGNOFF FAIL on the divsync row alone,
since a release allows nothing open, and its record check found R17's
record. The hand-off run H12 (``make handoff``) passed with views equal,
byte for byte, to H11's on R16's layout.

::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF FAIL cxb (not signed off): 28 passed; failed: gatesim; not applicable: frozen, antenna, rebuilt, levels, faults
    check-handoff: 144 setup and clock-to-output figures at 49 sample ports and two corners, largest gap 0.5 ps (limit 3); hold figures up to 5.3 ps apart
    check-handoff: PASS

.. list-table:: Release 2.0 against release 2.1
   :header-rows: 1

   * - Figure
     - Release 2.0 (R15, H10)
     - Release 2.1 (R17, H12)
   * - Setup slack, slow corner
     - +82.9 ps
     - +86.8 ps
   * - Hold slack, every mode, fast corner
     - +18.8 ps
     - +18.3 ps
   * - Power
     - 78.35 mW
     - 80.62 mW, on the new ``workload`` run
   * - Drop, ``VDD`` and ``VSS``
     - 0.74% (5.20 mV), 0.76% (5.29 mV)
     - 0.75% (5.25 mV), 0.76% (5.34 mV)
   * - Insertion, root, half and quarter
     - 293, 277 and 274 ps
     - 295, 274 and 274 ps
   * - Skew, root, half and quarter
     - 33, 18 and 5 ps
     - 31, 14 and 5 ps
   * - Cross-ratio skew, root-half, root-quarter, half-quarter
     - 31, 11 and 4 ps
     - 34, 3 and 13 ps
   * - SLVT share
     - 2.4% of 78,223 cells
     - 3.1% of 83,211 cells
   * - Synthesized cells, cell area
     - 64,037, 11,255.7 um2
     - 67,562, 11,898.4 um2
   * - Floorplan utilization
     - 53.6%
     - 54.8%
   * - Global route overflow
     - 797 tracks, no edge short
     - 936 tracks, no edge short
   * - Detailed routing passes to 0 violations
     - 29
     - 16
   * - Write and read throughput
     - 31.49 and 28.80 GB/s (earlier ``workload``)
     - 28.80 and 28.82 GB/s, two channels 30.52 GB/s
   * - Mutants, configured, seed 2, seed 4 (all, control)
     - 30 and 19, 29 and 18, 27 and 19
     - 28 and 19, 28 and 18, 26 and 18
   * - Coverage, lines and branches
     - 99.6% and 99.5%
     - 99.7% and 99.5%
   * - Spare cost, clocks and drop
     - within +2.2 ps, -0.00 points
     - within +0.8 ps, -0.00 points
   * - Hand-off views against the open timer, setup and hold
     - 0.6 ps and 6.2 ps
     - 0.5 ps and 5.3 ps

Not run or not met
------------------

- ``read_pair`` at 32 channels gives 28.69 to 30.12 GB/s over seeds 1 to 6
  (28.71 with seed 1 alone), against 29.0 to 30.5 at 16 channels. The
  cause was not shown. At 32 channels a channel holds at most 18 tags, and
  at a round trip of 60 root cycles a channel at half the stated rate has
  about 16 lines in flight.
- The bench builds at 32 channels (``make sim-verilator NUM_CHANNELS=32``),
  where ``reset_root+reset_slip+reset_slip_burst`` (pair case 16),
  ``malformed``, ``flow`` and ``hazard`` fail because they assume 16
  channels. Only ``reset_half``, ``workload`` and ``read_pair`` were judged
  there.
- Addresses chosen so that many outstanding lines of a channel share a hash
  ask for more checks. How many the address macro serves at the stated rate
  was not measured.
- The mutant proofs outside CI (``make formal-m102``, ``formal-m103``,
  ``formal-m106``, ``formal-m28`` and ``formal-m14``) were made for
  release 2.0's draws and run at commit 8447876. They were not run on this
  RTL.
- Power rose from 78.35 to 80.62 mW against the goal of 81.0 mW. The
  activity comes from the new ``workload`` run, and the shares of the run
  and of the new logic were not separated.
- Survivors 0, 17, 21 and 22 change only timing within the stated bounds,
  and 97 was found equivalent by reading the RTL, not by a proof
  (*Testbench for the surviving mutants*, "Release 2.1").
- The hold gap of the views at ``cxl_s2m_valid`` (5.3 ps) was not traced.
- The sign-off run stays open on the 'tool:' divsync row.
