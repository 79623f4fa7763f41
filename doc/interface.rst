Interface
=========

The bridge has two traffic interfaces and a register port. The west side
faces the Interlaken protocol layer and runs on ``clk_root``. It takes
command and write-data bursts on RX and returns read lines on TX, with 32
XON/XOFF bits each way. The east side faces the CXL link layer and runs on
``clk_half``. It sends M2S flits carrying MemRd and MemWr, receives S2M
flits carrying NDR and DRS, and exchanges credits and a ready level with
the link layer. The register port runs on ``clk_qtr``. This document gives
what is seen at these ports and registers, and the testbench is written from
it. The design behind them is in *Specification*.

The block is built with ``NUM_CHANNELS`` at 16, so channels 0 to 15 are
valid. Bits 31 to 16 of ``ilk_rx_xoff`` are always 1, bits 31 to 16 of
``ilk_tx_xoff`` are ignored, and a command on channel 16 or above is
dropped.

Conventions
-----------

Times are counted in root edges, and t+n is the root edge n root cycles
after edge t. A value that one side launches at an edge of its clock is
captured by the other side at the next edge of that clock. A half edge is a
root edge at which ``clk_half`` rises, and a quarter edge one at which
``clk_qtr`` rises. A
transfer on the east side or the register port is launched and captured at
half or quarter edges. Every input and output is registered at the boundary.

While a valid output is 0, every field of its interface is 0. This holds for
``ilk_tx_data``, ``ilk_tx_chan``, ``ilk_tx_sop``, ``ilk_tx_eop`` and
``ilk_tx_err`` while ``ilk_tx_valid`` is 0, and for ``cxl_m2s_flit`` while
``cxl_m2s_valid`` is 0. ``reg_rdata`` is 0 except while ``reg_ack`` is 1 for
a read. A credit output is 0 in a cycle that returns no credit. While
``ilk_rx_valid`` or ``cxl_s2m_valid`` is 0, the other fields of its
interface are ignored.

Ports
-----

Budgets are the external delays at the slow corner (0.63 V, 100 C, 5% OCV),
counted from the mean clock arrival at the port registers. Every input is
driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF. In the shift
mode every port is timed at 4.0 ns each way on ``scan_clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 14 40

   * - Port
     - Width
     - Dir
     - Clock
     - Budget and notes
   * - ``clk_root``
     - 1
     - in
     -
     - 1.125 GHz root clock
   * - ``scan_clk``
     - 1
     - in
     -
     - 100 MHz, shift mode only
   * - ``rst_root_n``, ``rst_half_n``, ``rst_qtr_n``
     - 1 each
     - in
     - asynchronous
     - active low, synchronized in each domain
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     -
     - 0 in ``func``, 1 in ``shift``
   * - ``scan_in``
     - 16
     - in
     - ``scan_clk``
     - 4.0 ns
   * - ``scan_out``
     - 16
     - out
     - ``scan_clk``
     - 4.0 ns, 0 in the functional mode
   * - ``div_sync``
     - 1
     - in
     - ``clk_root``
     - 400 ps
   * - ``div_phase``
     - 2
     - out
     - ``clk_root``
     - 420 ps
   * - ``ilk_rx_valid``, ``ilk_rx_sop``, ``ilk_rx_eop``
     - 1 each
     - in
     - ``clk_root``
     - 400 ps
   * - ``ilk_rx_chan``
     - 5
     - in
     - ``clk_root``
     - 400 ps
   * - ``ilk_rx_data``
     - 256
     - in
     - ``clk_root``
     - 400 ps
   * - ``ilk_rx_xoff``
     - 32
     - out
     - ``clk_root``
     - 420 ps
   * - ``ilk_tx_valid``, ``ilk_tx_sop``, ``ilk_tx_eop``, ``ilk_tx_err``
     - 1 each
     - out
     - ``clk_root``
     - 420 ps
   * - ``ilk_tx_chan``
     - 5
     - out
     - ``clk_root``
     - 420 ps
   * - ``ilk_tx_data``
     - 256
     - out
     - ``clk_root``
     - 420 ps
   * - ``ilk_tx_xoff``
     - 32
     - in
     - ``clk_root``
     - 400 ps
   * - ``cxl_m2s_valid``
     - 1
     - out
     - ``clk_half``
     - 900 ps
   * - ``cxl_m2s_flit``
     - 528
     - out
     - ``clk_half``
     - 900 ps
   * - ``cxl_m2s_req_crd``, ``cxl_m2s_rwd_crd``
     - 2 each
     - in
     - ``clk_half``
     - 850 ps, credits returned in this cycle
   * - ``cxl_s2m_valid``
     - 1
     - in
     - ``clk_half``
     - 850 ps
   * - ``cxl_s2m_flit``
     - 528
     - in
     - ``clk_half``
     - 850 ps
   * - ``cxl_s2m_ndr_crd``, ``cxl_s2m_drs_crd``
     - 2 each
     - out
     - ``clk_half``
     - 900 ps, credits returned in this cycle
   * - ``cxl_bridge_ready``
     - 1
     - out
     - ``clk_half``
     - 900 ps
   * - ``cxl_link_ready``
     - 1
     - in
     - ``clk_half``
     - 850 ps
   * - ``reg_req``, ``reg_we``
     - 1 each
     - in
     - ``clk_qtr``
     - 1.6 ns
   * - ``reg_addr``
     - 12
     - in
     - ``clk_qtr``
     - 1.6 ns
   * - ``reg_wdata``
     - 32
     - in
     - ``clk_qtr``
     - 1.6 ns
   * - ``reg_ack``
     - 1
     - out
     - ``clk_qtr``
     - 1.6 ns
   * - ``reg_rdata``
     - 32
     - out
     - ``clk_qtr``
     - 1.6 ns

Divider sync and phase
----------------------

The divided clocks are made on the block from the root clock, and their
rising edges are root edges. The divider rule, including the response to an
agreeing and a disagreeing ``div_sync`` pulse, is given in *Specification*,
section "Divider phase". In its terms, p(k) is the divider phase after root
edge k, ``clk_qtr`` rises at the edges where p(k) is 0, and ``clk_half``
rises at the edges where p(k) is 0 or 2.

``div_sync`` is high for exactly one root cycle. The pulse is captured at
the root edge s that follows its launch, and the divider phase then gives
p(s+2) = 0. A pulse that stays high for two cycles acts as two pulses, of
which the second disagrees.

``div_phase`` carries the divider phase at the boundary. During the root
cycle that follows edge k it holds p(k), so the neighbours can see from it
that the half and quarter edges of the block are theirs. After a
disagreeing pulse ``div_phase`` follows the counter, so it reads 0 after
edge s+2 although the gates hold both divided clocks low at that edge.

A disagreeing pulse may come while traffic runs, and traffic goes on across
the half cycle that it lengthens. A root reset asserted inside that half
cycle, or across it, drops the reads and writes that had not issued like any
other root reset (section "Resets").

Resets
------

Each reset input is asynchronous and active low, and is synchronized on the
clock of its own domain. When a reset input rises between edges 0 and 1 of
its domain's clock, inputs captured at edge 2 or earlier are ignored and an
input captured at edge 3 is accepted. The edges are root, half or quarter
edges according to the domain. No port accepts a transfer while the logic
behind it is in reset. Each reset must stay asserted for at least four
cycles of its domain's clock, because a shorter pulse can fall between
sampling edges and be missed by the bridge or by the neighbour. Each reset
may be asserted alone, in the middle of traffic, for four cycles or more,
and also inside a half cycle that a disagreeing ``div_sync`` pulse
lengthens.

At power-up ``rst_root_n`` and ``rst_half_n`` must be asserted together,
because the read-tag state is cleared only while both domains are in reset
at the same time. The power-up sequence is given in *Integration notes*,
section "Reset sequence".

.. list-table:: Each reset alone
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - What is seen at the ports
   * - ``rst_root_n``
     - While the reset is asserted, ``ilk_rx_xoff`` is all ones, RX beats are
       ignored and not counted, and ``ilk_tx_valid`` is 0. ``ilk_rx_xoff``
       stays all ones through the bits launched at root edge 3 after the
       release and follows "RX flow control" from edge 4. The reset ends an
       open RX burst, so the neighbour starts again with a command beat, and
       a later beat of the cut burst is a beat without SOP while no burst is
       open (see "Dropped and malformed bursts"). A TX line whose
       beat 0 had left gets no beat 1, so its channel's next TX beat is a new
       SOP. East traffic goes on. Writes whose MemWr header had been sent get
       all their data and complete with their NDR. Writes and reads that had
       not issued are dropped, whatever the length of the half cycle in which
       the reset falls. Read lines that had not been sent west are
       never sent, and their DRS are accepted and discarded. After the reset
       a channel's ring stays closed, with its XOFF bit at 1, until none of
       its buffers is outstanding, and then restarts empty. The XOFF bit
       falls at most 10 root cycles after the link layer launches the S2M
       flit with the last NDR for its buffers. An NDR for a
       buffer of a cleared ring is consumed. DROP_CMD, DROP_LEN, TX_ERR and
       STATUS bits 1 to 3 are cleared. Configuration is kept.
   * - ``rst_half_n``
     - While the reset is asserted, ``cxl_bridge_ready`` is 0, no M2S flit is
       sent, S2M flits and M2S credit returns are ignored, and no S2M credit
       is returned. The link layer is reset at the same time and for at
       least as long, so that it lowers ``cxl_link_ready`` while
       ``rst_half_n`` is still asserted. Writes whose
       MemWr had been sent are retired without their NDR, and their data may
       be lost. A retired write counts as completed, so its ring entry is
       freed in ring order as after an NDR, and its buffer index may be named
       by a new MemWr after the reset. Writes that had not issued are issued
       after the reset. Reads whose line had been completely received are
       sent west as usual. Reads whose MemRd had been sent and whose line was
       not complete are lost. They are sent west in request order from the
       cycle in which the reset takes effect, with ``ilk_tx_err`` at 1 and
       both data beats zero, and may go on after the release. RX goes on
       accepting commands while the rings have entries.
       STATUS bit 4 is cleared. The counters, STATUS bits 0 to 3 and the
       configuration are kept.
   * - ``rst_qtr_n``
     - While the reset is asserted, ``reg_ack`` stays low and no request is
       taken. The configuration returns to its defaults, and traffic goes on
       under them from the cycle in which the reset takes effect. A
       configuration write taken before then applies until then. The
       counters and STATUS bits, which are kept in the root domain (bit 4 in
       the half domain), are cleared after the reset ends. Every event dated (as in "Register
       port") at or before quarter edge 3 is cleared, and every event dated
       at or after quarter edge 4 is counted. ``phase_slip`` is held at 0
       while the reset is asserted.

The first access after each reset is defined as follows:

* After ``rst_root_n``, a command beat captured at root edge 3 is accepted if
  its channel's ring is open and has the entries, whatever ``ilk_rx_xoff``
  showed.
* After ``rst_half_n``, ``cxl_bridge_ready`` is launched at 1 at half edge 3.
  M2S credits launched at the half edge at which the link layer first samples
  it at 1 are counted if ``cxl_link_ready`` was already 1, and the handshake
  in "Credits and ready" governs the rest.
* After ``rst_qtr_n``, a request captured at quarter edge 3 is taken, and a
  request held high through the reset counts as captured there. A read of
  STATUS or a counter taken there returns 0.

A line counts as completely received when its last DRS data slot was in an
S2M flit launched at or before the second-last half edge before
``rst_half_n`` fell. A line whose last data slot was launched after the
fall, or never, is lost. A line whose last data slot was in the flit
launched at the last half edge before the fall may be sent either way (the
order is free). It is lost when the reset synchronizer samples the fall at
the next half edge, because the line then reaches the reorder tracker in
the first half cycle of the reset.

West RX
-------

A burst starts with a beat that has ``ilk_rx_sop`` at 1. Its first beat is
the command beat, and bits 63 to 0 of ``ilk_rx_data`` hold the 8-byte
command. Bits 255 to 64 of the command beat are ignored. Byte 0 of every
beat is bits 7 to 0.

.. list-table:: Command, bits of ``ilk_rx_data`` in the command beat
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 63:60
     - Opcode. 1 is a read and 2 is a write. Other values are invalid.
   * - 59:56
     - Length in 32-byte beats, 2, 4, 6 or 8 (one to four lines). Other
       values are invalid.
   * - 55:46
     - Reserved, ignored.
   * - 45:0
     - Line address in 64-byte units. Line i of the burst has address
       addr + i, modulo 2^46.

A write burst is the command beat followed by ``length`` data beats, and its
last data beat has ``ilk_rx_eop`` at 1. Line i of the burst is data beats 2i
(bytes 0 to 31) and 2i+1 (bytes 32 to 63). A read burst is the command beat
alone, with ``ilk_rx_sop`` and ``ilk_rx_eop`` both at 1, and it asks for
``length`` / 2 lines. ``ilk_rx_chan`` carries the channel on every beat of a
burst. Beats with ``ilk_rx_valid`` at 0 are idle and may fall between the
beats of a burst, but no beat of another burst may.

The stated throughput assumes 256-byte bursts, which take nine beats for a
four-line write and one beat for a four-line read.

Dropped and malformed bursts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every dropped or malformed burst is counted once.

.. list-table::
   :header-rows: 1
   :widths: 44 36 20

   * - Case
     - Outcome
     - Counted in
   * - Bad opcode, bad length, channel at or above ``NUM_CHANNELS``, or a
       disabled channel
     - The whole burst is dropped and its beats are ignored up to its EOP.
     - DROP_CMD
   * - The channel's ring is closed after a root reset, or lacks the
       entries, because the neighbour did not keep the XOFF rule or because
       a write burst cut short by an early EOP came inside the XOFF reaction
       window (see "RX flow control")
     - The whole burst is dropped as above, and STATUS bit 2 is set.
     - DROP_CMD
   * - EOP early, on a data beat before the last
     - Lines completely received before the faulty beat are sent. The line
       that holds it and the later lines are dropped and their entries freed
       without a MemWr.
     - DROP_LEN
   * - EOP missing on the beat that should be last
     - As above, and beats are then ignored up to and including the next EOP.
     - DROP_LEN
   * - A read command beat without EOP
     - The read is dropped, and beats are ignored up to and including the
       next EOP.
     - DROP_LEN
   * - A write command beat with EOP
     - The write is dropped.
     - DROP_LEN
   * - SOP while a burst is open
     - The open burst ends as malformed as above, and the SOP beat is decoded
       as a new command.
     - DROP_LEN
   * - A beat without SOP while no burst is open
     - The beat is ignored.
     - DROP_LEN
   * - SOP while beats are ignored up to an EOP
     - The skip ends, and the SOP beat is decoded as a new command.
     - Not counted

A command with a bad opcode, length or channel, or on a disabled channel,
is counted only in DROP_CMD, even with a framing fault. A command beat with
a framing fault of its own (a read without EOP or a write with EOP) is
counted only in DROP_LEN, even when the ring also lacks the entries. A
write burst dropped at its command beat for lack of entries is counted only
in DROP_CMD, and an early or missing EOP later in it is not counted.
STATUS bit 1 is set by every burst counted in DROP_LEN and by every command
with a bad opcode or length.

RX flow control
~~~~~~~~~~~~~~~

``ilk_rx_xoff[c]`` is 1 while any of the following holds:

* c is at or above ``NUM_CHANNELS``.
* Channel c is disabled in CHAN_EN.
* The root domain is in reset.
* The ring of channel c is closed after a root reset.
* Ring c has fewer free entries than XOFF_THRESH.

A command beat launched at root edge t is counted in the ``ilk_rx_xoff``
bits launched at edge t+2. The neighbour must keep the following rule. It
launches no command beat for channel c at edge u if the ``ilk_rx_xoff[c]``
that it sampled at edge u-1 was 1. That value was launched at edge u-2 and
counts the commands launched up to edge u-4, so the commands launched at
edges u-3 to u are not yet seen. The XOFF reaction window is therefore four
root cycles.

The most entries that the four beats of the window can take is seven,
from three one-beat reads and then the command beat of a four-line write. A
write command can be followed by another command inside the window only if
it is a one-line write of three beats, and that gives at most five entries,
or if an early EOP cuts it short. The entries of its dropped lines are freed
in ring order behind any outstanding entries, so a command launched inside
the window after such a burst can find its ring short of entries and is
then dropped (DROP_CMD, STATUS bit 2) although the neighbour kept the rule.
The default threshold is therefore 7, which fits the ring of 16 entries. A
threshold below 7 lets a neighbour that keeps the rule overflow a ring, and
one above the ring size holds the channel's XOFF at 1.

When the NDR for the oldest entry of a ring arrives, the freed entry shows
in the ``ilk_rx_xoff`` bits launched at most 10 root cycles after the link
layer launches the S2M flit that holds the NDR. The other entries show free
as follows, never sooner than one root cycle after the entry before them:

* A later entry whose NDR has arrived shows one root cycle after the entry
  before it.
* A dropped line's entry shows at most 10 root cycles after the launch of
  the beat that drops it.
* A read entry shows at most 10 root cycles after the launch of the M2S flit
  with its last MemRd.
* A write that ``rst_half_n`` retires shows at most 18 root cycles after the
  half edge at which the reset takes effect.

These bounds widen, as the windows of "Register port" do, by the root cycles
by which half cycles lengthened by a disagreeing ``div_sync`` pulse in
between exceed two. With pulses captured at root edges s and s+3, for
example, the bound of 10 root cycles becomes 14.

At the stated rate of one 256-byte write burst every ten root cycles, the
stated write throughput holds, with the neighbour never stopped by XOFF,
when the memory round trip R stays within the bound derived below. R is
counted from the launch of the M2S flit that holds a MemWr header to the
launch of the S2M flit that holds its NDR, or from the launch of the M2S
flit that holds a MemRd to the launch of the S2M flit that holds the line's
last DRS data slot. The derivation takes 256-byte write bursts round robin
over all 16 channels with the bursts of each channel at least 16 x 9 = 144
root cycles apart, which bounds the stated rate's 160. With the threshold
at 7 and a ring of 16, the XOFF bit of c is 0 only while at most nine
entries are in use. The two previous bursts of the
channel may still hold their eight entries, so at most one entry of the
burst before them, launched 3 x 144 = 432 root cycles before the next
command, may be in use. Entries are freed in ring order, so lines 0 to 2
of that burst must be free before the next command, while line 3 may still
be outstanding. The write latency bound is taken as the allowance for each
MemWr header, which holds at the stated rate. A neighbour that sends
faster, up to the full RX rate of a burst every nine root cycles (32 GB/s),
is paced by XOFF whatever the round trip, because M2S carries at most seven
MemWr lines in eight flits (31.5 GB/s).

.. list-table:: Write round trip bound at 16 channels, for a burst whose command beat is launched at edge T
   :header-rows: 1
   :widths: 64 36

   * - Event
     - Root edge
   * - Last beat of line 2 launched by the neighbour
     - T + 6
   * - MemWr header of line 2 launched, at the latest
     - T + 6 + 14 = T + 20
   * - NDR of line 2 launched by the link layer
     - T + 20 + R
   * - Entry shown free in ``ilk_rx_xoff``, at the latest
     - T + 30 + R
   * - XOFF bit that governs the next command of channel c, launched
     - T + 432 - 2 = T + 430
   * - Next command beat of channel c
     - T + 432

The condition T + 30 + R <= T + 430 gives R <= 400 root cycles.

For reads the bound comes from the tags. At the stated rate of 0.4 lines a
root cycle, the 128 tags allow each tag to be held 128 / 0.4 = 320 root
cycles on average. A tag is held from the slot choice, two root cycles
before its MemRd flit is launched, through R and the read latency of at most
12 root cycles to TX beat 0, one more cycle for beat 1, and at most five
cycles until the tag is offered again. That gives R + 20 <= 320, or
R <= 300 root cycles. Each channel then holds its four reserved tags and
four shared ones, which uses the shared pool exactly.

.. list-table:: Round trip bound
   :header-rows: 1
   :widths: 28 24 24 24

   * - Channels
     - Write bound
     - Read bound
     - Bound
   * - 16 (as built)
     - 400
     - 300
     - 300 root cycles (266.7 ns)
   * - 32
     - 256
     - 300
     - 256 root cycles

The stated throughput therefore holds for R up to 300 root cycles. At 32
channels a ring holds 8 entries, a channel sends a burst every 288 root
cycles, and line 2 of the previous burst binds, which gives the write bound
of 256.

West TX
-------

Each read line leaves as one two-beat burst on consecutive root cycles.
Beat 0 has ``ilk_tx_sop`` at 1 and carries bytes 0 to 31. Beat 1 has
``ilk_tx_eop`` at 1 and carries bytes 32 to 63. ``ilk_tx_chan`` carries the
channel on both beats. ``ilk_tx_err`` is 1 on beat 1 of a line whose data was
poisoned or lost, and 0 on every other beat. A poisoned line carries the data
of its DRS. A lost line (see "Resets") carries zero data on both beats. Every
line sent with the error is counted in TX_ERR.

Lines of one channel leave in request order, which is the order of the read
commands and, within a command, line order. Lines of different channels
leave in any order. Egress releases at most one line every four root cycles
for each channel, and at most one line every two root cycles in all.

When the neighbour launches ``ilk_tx_xoff[c]`` at 1 at root edge u, an SOP
for channel c may still be launched at edge u+3, and none is launched at edge
u+4 or later while it stays at 1. A line whose beat 0 has been launched
always completes. Lines of other channels are not held.

East flits
----------

A flit is 528 bits, the 68-byte flit less its CRC, which the link layer adds.
The same format is used in both directions.

.. list-table:: Flit layout
   :header-rows: 1
   :widths: 26 74

   * - Bits
     - Field
   * - 0
     - ``hdr``, 1 when slot 0 is a header slot, which it is only when
       message 0 is not empty
   * - 4:1
     - Data mask. Bit 1+i is 1 when slot i carries a data slot. Bit 1 may be
       1 only when ``hdr`` is 0.
   * - 15:5
     - Zero
   * - 16+128i+127 : 16+128i
     - Slot i, for i = 0 to 3

A header slot carries message 0 in bits 63 to 0 and message 1 in bits 127 to
64. Opcode 0 marks an empty message, and message 1 is used only when
message 0 is. A slot that carries neither headers nor data is zero. A flit
with ``hdr`` at 0 and a zero data mask is never sent valid.

.. list-table:: M2S message
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 3:0
     - Opcode, 1 MemRd, 2 MemWr
   * - 11:4
     - Tag. A MemWr carries its buffer index (8 bits). A MemRd carries its
       read tag (7 bits) with bit 11 at 0.
   * - 57:12
     - Line address
   * - 63:58
     - Zero

.. list-table:: S2M message
   :header-rows: 1
   :widths: 18 82

   * - Bits
     - Field
   * - 3:0
     - Opcode, 1 NDR, 2 DRS
   * - 11:4
     - Tag. An NDR carries the buffer index of its MemWr. A DRS carries the
       read tag of its MemRd, with bit 11 at 0.
   * - 12
     - Poison, DRS only
   * - 63:13
     - Zero

Data follows its headers in header order, four data slots a line, holding
bytes 0 to 15, 16 to 31, 32 to 47 and 48 to 63 in turn. Byte 0 of a slot is
its bits 7 to 0. Data slots are taken in ascending slot order within a flit
and across flits. A line's data may run into later flits, and data slots of
one flit may belong to headers of earlier flits. There may be flits
without data, or with fewer data slots, between the data slots of one line.
MemRd and NDR carry no data.

The bridge keeps these rules on M2S:

* A flit carries at most one MemRd. A header slot holds a MemRd and a MemWr,
  two MemWr, or one message.
* A MemWr header may go out before its data. At most four MemWr lines have
  their header sent and their data incomplete at any time.

The link layer must keep these rules on S2M:

* At most two DRS lines are open (header received and data incomplete) at
  any time, counting the headers of the current flit. A line whose last data
  slot is in the current flit still counts as open, because a third line
  would take the buffer of the line that is completing. Under this rule S2M
  carries five DRS lines in six flits (30 GB/s) when the link layer sends
  no DRS header while the one open line still needs all four data slots,
  and four lines in five flits (28.8 GB/s) when it sends every header as
  soon as the rule allows.
* Messages use only opcodes 0, 1 and 2, and an NDR or DRS names only a
  buffer or tag that is outstanding. The bridge's response to any other
  message is not specified.

Every MemWr has its buffer and every MemRd its line reserved, so the bridge
accepts every valid S2M flit while it is ready, and S2M is never stalled.

Credits and ready
-----------------

The bridge issues M2S messages against two credit counters, Req for MemRd
and RwD for MemWr. Each message takes one credit. Both counters are 0 after
``rst_half_n``, and the link layer grants every credit as a return of 0 to 3
a half cycle on ``cxl_m2s_req_crd`` and ``cxl_m2s_rwd_crd``. The counters are
8 bits wide, so the link layer must never hold more than 255 credits of a
class at the bridge. A return that breaks this rule wraps its counter and
sets STATUS bit 4 (``credit_overflow``).

The counters follow the rule below, which fixes the half edge of every
return and every message. In it h, h-1 and h+1 are half edges, counted in
half cycles. For each class, C(h) is the counter after half edge h, R(t) is
the return launched on the class's credit input at half edge t, and I(u) is
the number of messages of the class in the M2S flit launched at half edge u
with ``cxl_m2s_valid`` at 1 (MemRd for Req, MemWr for RwD, 0 to 2).

* A return launched at half edge t is counted at half edge t+2 if
  ``cxl_link_ready`` launched at the same edge t was 1. Otherwise it is
  ignored and sets nothing. Let R'(t) be R(t) when it is counted and 0 when
  it is ignored.
* A message in the flit launched at half edge u took its credit at half
  edge u-1, at which its header was chosen.
* C(h) = C(h-1) + R'(h-2) - I(h+1), modulo 256.
* STATUS bit 4 is set at half edge h when C(h-1) + R'(h-2) - I(h+1),
  taken without the modulo, is more than 255. It then stays set until a
  write of 1, ``rst_half_n`` or ``rst_qtr_n`` clears it (section
  "Resets").

A return and a message counted at the same half edge therefore both count,
so a return that would take a counter to 256 does not set the bit when a
message takes a credit at that edge. After ``rst_half_n`` the first return that counts is the first
one captured after the reset (section "Resets"), and the handshake below
governs when the link layer may send it.

For example, let the Req counter hold 253 after half edge 10. The link
layer launches a return of 3 at half edge 9 with ``cxl_link_ready`` at 1,
and the bridge launches a MemRd in its flit at half edge 12. At half edge 11
the sum is 253 + 3 - 1 = 255, so the bit stays clear and C(11) is 255. With
no MemRd in the flit at half edge 12 the sum is 256, so the bit is set at
half edge 11 and C(11) wraps to 0. With ``cxl_link_ready`` at 0 at half edge
9 the return is ignored, and C(11) is 252.

For S2M the bridge grants 8 NDR credits and 8 DRS credits after the
handshake below, at most 3 of each class a half cycle. It then returns one
credit for each message that it consumes. An NDR credit returns when the NDR
is decoded, and a DRS credit when the last data slot of its line has been
consumed. Returns and the rest of the initial grant share the port, so at
most 3 credits of a class are returned in one half cycle and the rest follow
in later cycles.

The two sides may leave reset in different cycles, so each side shows a
ready level and grants its credits only after it has seen the other's:

* ``cxl_bridge_ready`` is 1 from the first half cycle after the half domain
  leaves reset, and 0 during its reset.
* ``cxl_link_ready`` is registered at the pin. While the registered value is
  0 the bridge ignores S2M flits and M2S credit returns, sends no flit and
  returns no credit.
* The bridge starts its initial S2M grant only when its own ready is 1 and it
  has sampled ``cxl_link_ready`` at 1.
* The link layer grants M2S credits, and sends S2M flits, only after it has
  sampled ``cxl_bridge_ready`` at 1. It must also raise ``cxl_link_ready``
  at least one half cycle before its first credit return or flit, because a
  credit or flit launched at the same edge as the rising ready may be
  ignored.
* The link layer is reset with the bridge's half domain. Before it raises
  ``cxl_link_ready`` after a reset, it must have drained or cancelled every
  transaction from before the reset and discarded their responses, so that
  no response to a request from before the reset arrives afterwards. The
  bridge cannot check this rule, because a late response may name a buffer
  or tag that is outstanding again.
* The link layer must lower ``cxl_link_ready`` only while ``rst_half_n`` is
  asserted.

A MemWr or MemRd counts as issued only when the flit that holds its header
is launched with ``cxl_m2s_valid`` at 1, and only then does it take a credit
and make its buffer or tag outstanding. The bridge chooses a header one half
cycle before its flit leaves and cannot withdraw it except by the half
reset, which is why ``cxl_link_ready`` may fall only during that reset.

Register port
-------------

The requester holds ``reg_req`` at 1, with ``reg_we``, ``reg_addr`` and
``reg_wdata``, until ``reg_ack`` is 1. All four are registered at the pins,
and a request is taken in the quarter cycle in which the registered
``reg_req`` rises. ``reg_ack`` is 1 for one quarter cycle. It is launched
two quarter edges after the requester launches ``reg_req``, which is the
quarter edge after the one that captures the request. For a read,
``reg_rdata`` holds the value while ``reg_ack`` is 1. A new request may
start only after ``reg_req`` has been 0 for at least one quarter cycle, and
a request that is still held after its ``reg_ack`` is not taken again.
Addresses are byte addresses. An unmapped address, including one that is
not a multiple of 4, reads 0, ignores a write and is still acknowledged.

.. list-table:: Register map
   :header-rows: 1
   :widths: 9 15 15 19 42

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - 0x000
     - ID
     - read only
     - by release
     - 0xCB04_00NN in release 2.1, 0xCB03_00NN in release 2.0,
       0xCB02_00NN in release 1.3 (a metal revision of 1.2) and 0xCB01_00NN
       in release 1.2. NN is ``NUM_CHANNELS``, 0x10 as built.
   * - 0x004
     - CHAN_EN
     - read, write
     - all ones below ``NUM_CHANNELS``
     - Bit c enables channel c. Bits at or above ``NUM_CHANNELS`` read 0 and
       ignore writes.
   * - 0x008
     - XOFF_THRESH
     - read, write bits 4:0
     - 7
     - XOFF of a channel is 1 while its ring has fewer free entries than this
       value. Bits 31:5 read 0.
   * - 0x00C
     - STATUS
     - read, write 1 to clear
     - 0
     - Bit 0 ``phase_slip``, set by a disagreeing ``div_sync`` pulse. Bit 1,
       a malformed burst or command. Bit 2, a burst dropped because its ring
       was closed or lacked the entries. Bit 3, a line sent west with the
       poison of its DRS (a lost line never sets it). Bit 4
       ``credit_overflow``, a credit return that took the Req or RwD counter
       past 255, as given in "Credits and ready" (from release 1.3, and 0 in
       release 1.2). Bits 31:5 read 0.
   * - 0x010
     - DROP_CMD
     - read, any write clears
     - 0
     - Bursts dropped at the command beat, 16 bits, saturating at 0xFFFF.
   * - 0x014
     - DROP_LEN
     - read, any write clears
     - 0
     - Bursts with a wrong beat count or framing, and stray beats, 16 bits,
       saturating.
   * - 0x018
     - TX_ERR
     - read, any write clears
     - 0
     - Lines sent with ``ilk_tx_err``, 16 bits, saturating.

Counters and status bits are kept in the domain of the event and read as
levels. Let q be the quarter edge that captures a request, and count root
edges from it. An event is dated by the root edge at which its cause was
launched at a port (the command or data beat for drops, ``div_sync`` for a
phase slip) or, for TX_ERR and STATUS bit 3, by the launch of the line's
beat 1. STATUS bit 4 is dated by the launch of the credit return on
``cxl_m2s_req_crd`` or ``cxl_m2s_rwd_crd`` that took its counter past 255.
Then the following holds:

* A read includes every event dated at or before q-8 and no event dated at
  or after q.
* A clearing write clears every event dated at or before q and keeps every
  event dated at or after q+12.
* A write to CHAN_EN or XOFF_THRESH applies to every command beat and every
  ``ilk_rx_xoff`` bit launched at or after q+12, and to none launched before
  q.

Events, command beats and XOFF bits dated between these edges may fall on
either side (the order is free).

The windows are counted in root edges while no disagreeing ``div_sync``
pulse is captured between the event, command beat or XOFF bit and the edge
that bounds it. A disagreeing pulse captured there lengthens a half cycle,
and the windows then widen by the root cycles by which the lengthened half
cycles exceed two. For example, two pulses captured at root edges s and s+3
make a half cycle of eight root cycles from s+1 to s+9, so a read captured
at s+9 need not include an event dated at s+1.

STATUS and the counters are copied into the quarter domain, and the copies
read 0 in the first quarter cycle after ``rst_qtr_n``, until the clears
that follow the reset have taken effect. The half domain takes the clear
of STATUS bit 4 at the second half edge after quarter edge 3, and the bit
reads 0 until then. That edge is quarter edge 4, so a read captured there
returns bit 4 at 0, and disagreeing pulses between quarter edges 3 and 5
may move it to quarter edge 5.
``phase_slip`` is held at 0 while the quarter domain is in reset, so a pulse
that aligns the divider during that reset, such as the one at power-up, is
not reported. Disabling a channel drops its later commands and sets its
XOFF bit, and the work that it had already accepted completes.

Ordering and shared resources
-----------------------------

The address hash used below is the XOR of the 46-bit line address taken in
4-bit groups, bits 3:0, 7:4 and so on up to 43:40, and bits 45:44 padded
with two zero bits above them.

.. list-table::
   :header-rows: 1
   :widths: 42 58

   * - Where requests meet
     - Outcome
   * - Writes of one channel
     - MemWr messages are issued in arrival order.
   * - Two writes of one channel to one line
     - The later MemWr is held until the earlier one has its NDR, and so are
       the writes of the channel that follow it. Memory keeps the later data.
       The hold counts as contention for the latency bound.
   * - Two writes of one channel to different lines with the same hash
     - The later MemWr is never held for an NDR. It may wait a few root
       cycles while its address is checked, which counts as contention for
       the latency bound.
   * - A read after a write of one channel to the same line
     - The read issues only after every earlier write of its channel has its
       NDR, and returns the new data.
   * - A write after a read of one channel to the same line, with the read
       still outstanding
     - The write may issue first. The read returns the old or the new data
       (the order is free).
   * - A read after a write that ``rst_half_n`` retired
     - The read returns the old or the new data (the order is free).
   * - Reads of one channel
     - MemRd messages are issued in arrival order, and lines leave west in
       request order.
   * - Requests of different channels, to any lines
     - Every order is free, on M2S, in memory and on TX.
   * - A ring entry
     - Taken at the command beat and freed at the ring tail, in ring order.
       A write entry is freed there once its NDR has arrived or its line was
       dropped. A read entry is freed at the half edge that chooses its last
       MemRd, one half cycle (longer in a lengthened half cycle) before that
       MemRd counts as issued.
   * - A command beat that finds its ring short of entries in the cycle in
       which an entry is freed
     - The command may be taken or dropped (the order is free). This arises
       only when the neighbour has broken the XOFF rule, or after a write
       burst cut short by an early EOP (see "RX flow control").
   * - A buffer index
     - Never named by a new MemWr while its earlier MemWr may still receive
       an NDR. After ``rst_root_n`` a channel's ring stays closed until every
       NDR for its buffers has arrived. After ``rst_half_n`` a buffer index
       may be named again at once, because the link layer has discarded the
       earlier transaction.
   * - A read tag
     - Never named by a new MemRd while a DRS for it may still arrive. After
       ``rst_root_n`` a tag whose DRS is still due stays busy until the DRS
       arrives, and that DRS is consumed and discarded, also when it arrives
       as ``rst_half_n`` takes effect. A read that names the tag again
       leaves west only with its own DRS.
   * - An M2S credit returned in the cycle in which one is used
     - Both count.
   * - Two NDR or two DRS headers in one flit
     - Both are taken, in message order.
   * - A TX line start and a rising ``ilk_tx_xoff``
     - As given in "West TX". A started line always completes.
   * - A register clear or configuration write and traffic
     - As given in "Register port".

Latency and throughput
----------------------

Write latency is counted from the root edge at which the neighbour launches
a line's last data beat on RX to the root edge at which the bridge launches
the M2S flit that holds the line's MemWr header. It must be at most 14 root
cycles.

Read latency is counted from the root edge at which the link layer launches
the S2M flit that holds a line's last DRS data slot to the root edge at which
the bridge launches the line's TX beat 0. It must be at most 12 root cycles.

Both bounds hold without contention, which means no other traffic, credits
available, no XOFF on the line's channel, and for a read line an empty
release queue ahead of it in its channel.

Throughput is 64 B x lines x 1.125 / root cycles, in GB/s, counted over a
window of a sustained run, with lines counted as MemWr data completed on
M2S for writes and as TX lines for reads. The stated figure is at least
28.8 GB/s for writes alone and for reads alone, with 256-byte bursts
offered round robin over all channels, one every ten root cycles, a memory
round trip within the bound of "RX flow control", and credits returned
without limiting the rate. It holds for any line addresses in which no
write names a line that an outstanding write of its channel still holds.
Reads need at least two channels with lines ready, because egress releases
one line every four root cycles for each channel, which is 18 GB/s with one
channel active. Reads on few channels are also bounded by the tags that a
channel may hold: its reserved tags and 16 shared ones, which is 20 at 16
channels and 18 at 32. A tag is held for R + 20 root cycles, as derived in
"RX flow control", and longer while its line waits behind a slower line of
its channel, since lines of a channel leave in request order. Two channels
at 0.2 lines a root cycle each therefore reach the stated figure only while
a tag is held at most 20 / 0.2 = 100 root cycles on average at 16 channels
and 18 / 0.2 = 90 at 32. With the same R for every line, that is R up to 80
root cycles at 16 channels and up to 70 at 32. With R varying from line to
line, two channels carry about the stated figure at 16 channels and up to
0.2 GB/s less at 32, as measured below.

.. list-table:: Reads on two channels: four-line bursts alternating between
   channels 0 and 8 as XOFF allows, S2M packed for up to 30 GB/s, measured
   over 4,800 lines after 1,200 (``make read-pair-cases`` at commit 4efc92d)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Device latency, root cycles
     - R on average, 16 channels
     - GB/s, 16 channels
     - R on average, 32 channels
     - GB/s, 32 channels
   * - 20, fixed
     - 76.8
     - 30.00
     - 67.2
     - 30.00
   * - 68, fixed
     - 76.8
     - 30.00
     - 70.5
     - 28.80
   * - 72, fixed
     - 76.8
     - 30.00
     - 74.1
     - 27.69
   * - 76, fixed
     - 78.8
     - 29.39
     - 78.0
     - 26.56
   * - 80, fixed
     - 82.6
     - 28.24
     - 82.0
     - 25.46
   * - 160, fixed
     - 162.0
     - 16.36
     - 162.0
     - 14.74
   * - 16 to 60, random, four seeds
     - 45.9 to 46.4
     - 28.79 to 28.81
     - 45.7 to 46.6
     - 28.63 to 28.75
   * - 20 to 60, random, four seeds
     - 47.4 to 47.8
     - 28.80 to 28.82
     - 47.4 to 48.1
     - 28.60 to 28.94

With a short device latency the link's 30 GB/s binds, and lines waiting in
the link layer lengthen R up to the tag bound.
