Specification
=============

The Keszthely-CXB bridge joins one Interlaken link of the packet-buffer
chiplet to CXL.mem, so that a switch die can keep packets in CXL-attached
DRAM. Write bursts from the west are collected into cacheline buffers and
sent east as MemWr messages in 68-byte flits. Read bursts become MemRd
messages, and the lines that come back are put into request order and sent
west. The chiplet carries four bridges, one for each Interlaken link, and
this document covers one of them.

The block is built in ASAP7 as one flat level, ``cxb``, with nine SRAM
macros and 16 channels. It runs from a 1.125 GHz root clock and makes its
own half-rate and quarter-rate clocks. What is seen at the ports and
registers is specified in the document *Interface*, and the notes for chip
integration are in *Integration notes*.

Levels and names
----------------

The block is implemented flat. At its size it places in minutes, and a flat
block keeps every path between the three clock rates in one timing graph and
all three clocks on one tree, which the cross-ratio skew limit needs. There
is no hardened partition, so no flat-timing script is needed. The names
below are fixed, because the locked sign-off limits use them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Name
   * - Level and top module
     - ``cxb``
   * - Sign-off configuration
     - ``signoff/cxb.toml``, which includes ``signoff/cxb.limits.toml``
   * - Clocks in the constraints
     - ``clk_root`` and ``scan_clk`` (ports), ``clk_half`` and ``clk_qtr``
       (generated on the block)
   * - Modes
     - ``func``, ``shift`` and ``capture``
   * - Port prefixes
     - ``ilk_`` west, ``cxl_`` east, ``reg_`` register port
   * - Sizing parameter
     - ``NUM_CHANNELS``, 16 or 32, set to 16 (the default in ``rtl/cxb.sv``)

The block holds 256 write buffers and 128 read tags whatever the channel
count. ``NUM_CHANNELS`` must divide both pools evenly, and 16 and 32 are the
only values in the accepted range of 16 to 32 that do, because 256 has no
other divisor there. The value was chosen after trial synthesis and
placement at both counts (runs trial-16 and trial-32 in *Runs*).

.. list-table:: Trial synthesis at both channel counts
   :header-rows: 1
   :widths: 16 22 18 44

   * - Channels
     - Synthesized cells
     - Placed cells
     - Timing at global placement
   * - 16
     - 66,794
     - 74,897
     - met on all three clocks
   * - 32
     - 81,505
     - 91,217
     - clk_half -42.1 ps, clk_root -19.8 ps

Both counts are over the plan's estimate of about 48,000 placed cells, and
16 channels is 56% over it. ``NUM_CHANNELS`` is 16, the count nearest the
estimate and the only one that met timing. Nothing was cut or added to move
the count. Most of the cells are in the write combiner (the per-channel
address registers and the address hash of every entry) and in the packer's
data staging. Throughput does not depend on the channel count.

.. list-table:: Sizes at 16 channels
   :header-rows: 1
   :widths: 64 36

   * - Quantity
     - Value
   * - Ring entries (buffers) of a channel, 256 / ``NUM_CHANNELS``
     - 16
   * - Buffer index
     - channel x 16 + slot
   * - Reserved read tags of a channel
     - 4 (tags 4c to 4c+3)
   * - Shared read tags (tags 64 to 127)
     - 64
   * - Cap on shared tags held by one channel
     - 16
   * - XOFF threshold, default
     - 7
   * - Memory round trip for the stated throughput
     - up to 300 root cycles

At 32 channels a ring has 8 entries, each channel has 2 reserved tags (tags
2c and 2c+1), the cap on shared tags stays 16, and the round trip bound is
256 root cycles. The bound is
derived in *Interface*, section "RX flow control", and
``model/cxb_model.py --bound`` prints it for either count.

Data flow
---------

The write path runs west to east. The ingress parser takes one 256-bit beat
a root cycle from Interlaken RX, decodes the 8-byte command that opens each
burst and steers data beats into the write banks. Each line of a write takes
one entry of its channel's command ring. The entry index is the buffer index,
which addresses the line's data in the write banks and its address in the
address macro. When a line is complete the packer sends a MemWr header
carrying the buffer index as its tag, followed by four data slots read from
the banks. The buffer is freed when its NDR comes back.

The read path runs east to west. A read command takes one ring entry for all
its lines. When it reaches the tail of its ring, every earlier write of the
channel has its NDR, and the packer issues one MemRd a line, each with a read
tag. The response unpacker assembles DRS data into lines and writes them into
the read-line macros by tag. The reorder tracker keeps a tag list for each
channel in request order, and egress sends each line west as a two-beat
burst once it is at the head of its list.

Each channel keeps its commands in a ring in arrival order, and every entry
is freed at the ring tail, in ring order. A write entry is freed there once
its NDR has arrived or its line was dropped. A read entry is freed at the
half edge that chooses its last MemRd, one half cycle before that MemRd
counts as issued. A later write
may issue while an earlier read of the channel waits, but a read never issues
ahead of an earlier write's NDR. This rule holds against a device that
completes Req and RwD messages out of order.

Two writes of one channel to the same line must reach memory in arrival
order, although the device may complete them out of order. A MemWr is
therefore held while an earlier write of its channel to the same line still
waits for its NDR, and the later write's data is what memory keeps. The
write combiner keeps a 4-bit hash of every entry's line address (defined in
*Interface*, section "Ordering and shared resources"). Each outstanding
write of the channel whose hash matches the candidate's is read from the
address macro and compared with the candidate's full line address, and
only a match holds the candidate. Entries found to hold another line are
kept in a mask of the channel until the candidate moves. The line after the
candidate, offered for the half cycle in which the candidate issues, is
offered only when no outstanding write of the channel matches its hash.

Read tags come from a reserved share for each channel and a shared pool with
a cap for each channel, so a channel that is held by ``ilk_tx_xoff`` cannot
take every tag from the others.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Unit
     - Clock
     - Contents
   * - ``cxb_clkgen``
     - root
     - Test clock multiplexer, divider phase counter aligned by ``div_sync``,
       the two clock gates that form ``clk_half`` and ``clk_qtr``, reset
       synchronizers
   * - ``cxb_ingress``
     - root
     - RX boundary registers, command decode and burst checks, beat steering
       to the banks
   * - ``cxb_wcomb``
     - root, half
     - Command rings and entry state, bank scheduler with RX writes first, the
       four data macros and the address macro, RX XOFF. The bank-read part
       (packer read requests and the read data path) is reset by the half
       reset.
   * - ``cxb_packer``
     - half
     - Write and read candidates, ordering check and same-line hold, slot
       choice, data staging, M2S flit register
   * - ``cxb_m2s_credits``
     - half
     - Inside the packer: Req and RwD credit returns and counters, STATUS
       bit 4 (``credit_overflow``) and its clear
   * - ``cxb_unpacker``
     - half
     - S2M flit register, slot decode, NDR retirement, DRS line assembly in
       two line registers, S2M credit returns, ready handshake
   * - ``cxb_rob``
     - half, root
     - Tag allocation, outstanding read tags, per-channel tag lists,
       line-ready bits, the four read-line macros
   * - ``cxb_egress``
     - root
     - Release arbiter, line read, two-beat TX bursts, TX error count
   * - ``cxb_regs``
     - quarter
     - Register port, configuration, copies of status and counters
   * - Wrappers
     -
     - ``cxb_sram_256x128``, ``cxb_sram_256x64``, ``cxb_sram_64x256``,
       ``cxb_clock_gate``, ``cxb_register_gate``, ``cxb_clock_mux``,
       ``cxb_sync``, ``cxb_reset_sync``

The packer is the hardest unit. Its slot choice, credit update and ordering
check must close in one half-rate cycle over all channels, and both latency
bounds forbid an added stage. Candidate state (line complete, tail read
ready, tag and credit available) is therefore computed in the cycle before
and held in registers. These registers are one cycle stale, so the following
rules apply:

* A channel that issues is masked from the next choice.
* Tags and credits are counted down in the cycle in which they are used.
* Egress masks a channel that it has picked until the tag list confirms the
  pop.

The reorder tracker offers each channel its next tag as a register that
already excludes a tag issued at the same half edge, so the packer may use
the offered tag whenever the offer is valid in its choice cycle.

A header chosen in one half cycle leaves in the flit launched at the end of
the next, and it counts as issued only if that flit leaves valid. Only then
does the write combiner move past the entry and the reorder tracker put the
tag on its list. The link layer lowers ``cxl_link_ready`` only while
``rst_half_n`` is asserted, so a chosen header is lost only in a half reset,
which also clears the credit and outstanding state of its choice.

A root reset clears the rings, so a candidate registered before it must not
be chosen after it. A candidate registered at half edge h' shows the rings
after root edge h'-1, and the choice at the next half edge h reads it. The
write combiner masks its candidates while the synchronized root reset is
high, which covers a reset in the root cycle before h'. It also gives the
packer ``root_hold``, which rises with the synchronized reset and stays high
until the next half edge, and the packer chooses nothing at a half edge at
which it is high. A reset in any root cycle from h' to h therefore stops the
choice, however long the half cycle is (section "Divider phase"), and a reset
longer than the half cycle is still high at h and masks the candidates
registered there. Every choice passes this one gate: reads, both writes of a
header slot, the next line of a channel that has just issued, and the buffer
indices and addresses that are read at the choice, so a burst that arrives
after the reset inside the same half cycle is not issued from a stale
candidate either. In releases 1.2 and 1.3 the packer read the reset only in
the last root cycle of the half cycle (*Runs*, "Root reset in a lengthened
half cycle").

Every path between the three rates is one flop-to-flop hop timed at one root
period. Configuration crosses from ``clk_qtr`` through a register stage
placed beside each consumer. An event that crosses from a faster to a slower
domain crosses as a level or a toggle, or is counted in its own domain. An
event that crosses from a slower to a faster domain is qualified with the
divider phase, so that it acts once. No multicycle path is planned between
the rates.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - Role
     - Macro
     - Count
     - Organisation
   * - Write data
     - ``fakeram_256x128``
     - 4
     - Bank 0 is macros 0 (bytes 0 to 15) and 1 (bytes 16 to 31) and holds
       beat 0 of a line. Bank 1 is macros 2 and 3 and holds beat 1. The word
       address is the buffer index.
   * - Buffer address
     - ``fakeram_256x64``
     - 1
     - One word a buffer, holding the 46-bit line address. The channel
       follows from the buffer index and is not stored.
   * - Read lines
     - ``fakeram7_64x256``
     - 4
     - Pair p = tag bit 0. Within a pair, macro a holds beat 0 and macro b
       holds beat 1. The word address is tag bits 6 to 1.

The instances are ``u_wcomb/u_wdata0`` to ``u_wdata3`` and ``u_wcomb/u_addr``
for the write side, and ``u_rob/u_line0a``, ``u_line0b``, ``u_line1a`` and
``u_line1b`` for the read side. The macro inside each wrapper is ``u_ram``.

The memory table of the architecture plan (*Keszthely-CXB architecture*,
section "Memories") gives read-line pair 0 as tags 0 to 63 and pair 1 as
tags 64 to 127, while its text and the design review choose the pair by tag
bit 0. The design follows the review (*Design review*, R1), because
consecutive tags then alternate between the pairs and every macro carries
the same load whatever the tags.

Every macro is single-ported, is clocked by the root tree and does one access
a root cycle. Read data is valid after the clock edge of the access and is
registered in the next cycle. A read of a word in the cycle in which it is
written returns the old data, and read data is never used after a cycle
without an access. The kit's own simulation models are not used, because one
ORs the written data into the word and another is an empty stub. The project
has its own models of all three macros.

The macro loads are derived for four lines in ten root cycles, which is the
stated rate:

* Each write-data bank takes one beat of each line written by RX and gives
  one beat of each line read by the packer, so it carries 8 accesses in 10
  cycles. RX writes take priority, so RX never stalls. A packer read is made
  in the last two root cycles of its half cycle, in the first of them unless
  RX writes the bank there. Its data then lands at the next half edge or one
  root cycle later and stays until the packer has taken it at the half edge
  after. In a lengthened half cycle (section "Divider phase") the earlier
  root cycles make no packer read, because the data would land while the
  packer still holds that of the previous read.
* The address macro takes one write for each entry. It is read for the
  first line of a write burst that meets a busy ring, for a read command at
  the ring tail, loaded ahead as the read before it issues its last line,
  and for each same-line check, about one for every two lines at random
  addresses and a round trip of 300 root cycles. Command writes come first,
  and a round-robin arbiter over two requesters a channel, from registered
  needs, serves the reads in the next free root cycle. The packer keeps the
  tail address of each channel in registers, so the macro read is off the
  latency path.
* A DRS line is written beat 0 first and beat 1 in a later cycle, in the
  order in which TX reads them, and is marked ready after the second write.
  Beat 0 is written in the first root cycle of a half cycle and beat 1 in
  the last. Egress picks a line in the first root cycle and reads its beats
  in the next two, so in a half cycle of two root cycles beat 0 is read in
  the last cycle and beat 1 in the first of the next. In a lengthened half
  cycle both reads fall in its second and third root cycles, which no DRS
  write uses.
  Each read-line macro then carries at most four writes and four reads in 10
  cycles whatever the tags. Writing both beats in one cycle would need 12
  cycles of one pair, which limits reads to 24.0 GB/s.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 16 14 36

   * - Clock
     - Source
     - Frequency
     - Period
     - Relation
   * - ``clk_root``
     - chiplet PLL, south pin
     - 1.125 GHz
     - 888.9 ps
     - root of all functional clocks
   * - ``clk_half``
     - clock gate on the block
     - 562.5 MHz
     - 1,777.8 ps
     - rising edges are root edges
   * - ``clk_qtr``
     - clock gate on the block
     - 281.25 MHz
     - 3,555.6 ps
     - rising edges are root edges
   * - ``scan_clk``
     - test pin
     - 100 MHz
     - 10 ns
     - shift and capture modes only

``clk_root`` enters at the south edge and passes the test clock multiplexer,
whose output is the root tree. At the centre of the die two clock gates,
placed beside the root buffer, form ``clk_half`` and ``clk_qtr`` from the
root clock. Each divided clock is a pulse of one root high phase, so its
rising edges are root edges and all three trees share one trunk. The
constraints describe them as generated clocks with edges 1, 2 and 5 of the
root (half) and 1, 2 and 9 (quarter). Only rising edges are used.

Divider phase
~~~~~~~~~~~~~

A two-bit phase counter in the root domain drives the clock gate enables.
The value that it holds after root edge k is written p(k), and it counts up
by one at every root edge. ``clk_qtr`` rises at the edges where p(k) is 0,
and ``clk_half`` rises at the edges where p(k) is 0 or 2. The gate enables
come from registers (half enable when p is 1 or 3, quarter enable when p is
3), so they are stable while the gate latch is open. No functional reset
touches the counter, because a reset must never shorten a divided period.

``div_sync`` is registered at the pin. The chiplet pulses it while the
divided domains are in reset, and the bridge and both neighbours align to the
same pulse. A disagreeing pulse in mid-traffic is also allowed. The half and
quarter domains then see one long cycle. The divider gives the root units
strobes that mark the root cycle after a half edge and each of the last two
root cycles before one. While half cycles are two root cycles long, the
cycle after a half edge is also the second-last before the next. The root units that take events from the half domain act once
in the long cycle, the packer's bank reads keep to its last two root cycles
(section "Memories"), and a root reset inside it stops the packer as in any
other half cycle (section "Units").

.. list-table:: Divider response to ``div_sync`` captured high at root edge s
   :header-rows: 1
   :widths: 26 74

   * - Case
     - Response
   * - Agreeing pulse (p(s) is 2)
     - Nothing changes. The counter holds 3 after edge s+1 and both divided
       clocks rise at edge s+2.
   * - Disagreeing pulse
     - The counter is loaded with 3 at edge s+1, so p(s+2) is 0. Both gates
       stay closed at edges s+2 and s+4, and both divided clocks rise next at
       edge s+6, then run normally. The sticky status bit ``phase_slip`` is
       set.

A realignment can therefore only lengthen a divided period, and no domain
gets a short cycle. The last divided edge before the pulse takes effect is
at most at s+1, so the first one after it is at least five root cycles
later, which is longer than either divided period. ``div_phase`` shows the
counter at the boundary (*Interface*, section "Divider sync and phase").
Until the first ``div_sync`` pulse after power-up the counter has no defined
value, so the reset sequence in *Integration notes* pulses ``div_sync``
before any reset is released.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mode
     - Setting
   * - ``func``
     - ``test_mode`` and ``scan_en`` are 0. ``clk_root`` drives the root tree
       and the two gates form the divided clocks.
   * - ``shift``
     - ``test_mode`` and ``scan_en`` are 1. The multiplexer selects
       ``scan_clk``, and ``test_mode`` drives the test enable of both clock
       gates, so ``scan_clk`` drives all three trees with the dividers held.
       Sixteen scan chains are stitched by location, with the flops behind
       one clock source taken together in windows of 10 um.
   * - ``capture``
     - ``test_mode`` is 1 and ``scan_en`` is 0. ``scan_clk`` drives all
       three trees as in ``shift``, and every flop takes its functional
       input.

Resets
~~~~~~

Each domain has its own asynchronous active-low reset input, which a two-flop
synchronizer on the domain's clock turns into a synchronous reset. Assertion
and release both pass the synchronizer, and functional flops use synchronous
reset only, because no ASAP7 scan flop has an asynchronous one. Each domain's
reset is also given to the other domains as a level. The RTL's assertions
judge nothing until the synchronized reset of each domain that they read
has been asserted once, because the registers before that edge hold
whatever state they powered up in. The first transfer
accepted after a reset, and what each reset alone does at the ports, are
specified in *Interface*, section "Resets". A root reset of any length stops
the packer's choice from its first root cycle to the next half edge
(section "Units").

Which unit belongs to which reset decides what survives a reset of one
domain. Two choices are not obvious from the unit list:

* The bank-read part of the write combiner (the packer's read requests and
  the read data path) is reset by the half reset, not the root reset, so a
  MemWr whose header has been sent still gets its data after a root reset.
* Tag lists and tag busy state are in the root domain and survive a half
  reset, so issued reads can be returned west with an error in order. A line
  lost in a half reset is sent with ``ilk_tx_err`` and zero data, because
  its data may never have reached the read-line macros.

The read-tag state has no reset of its own. A root reset loads it from the
outstanding bits, which only a half reset clears, so ``rst_root_n`` and
``rst_half_n`` must be asserted together at power-up. The counters and the
STATUS bits 0 to 3 are kept in the root domain beside their events, and
STATUS bit 4 in the half domain beside the credit counters. The quarter
reset clears them through the clear toggles, which all change once in the
first quarter cycle after the reset, and ``phase_slip`` is held at 0 while
the quarter reset is asserted. The alignment pulse at power-up is therefore
not reported. The root domain takes a toggle change two root edges after
it, before the next quarter edge. The half domain takes it at its second
half edge after it, which is the next quarter edge or, after disagreeing
pulses, the one after. ``cxb_m2s_credits`` therefore returns the toggle
value that it has acted on (``clr_credit_done``), and the quarter-domain
copy of bit 4 is 0 while that value differs from the toggle. Only a read
after a quarter reset can see the difference, because the handshake of the
register port puts four quarter edges between a clearing write and the
next capture.

A write buffer or read tag is never reused while a message that names it may
still arrive.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

Most root-domain flops are loaded in few cycles, yet their clock pins and
the leaf buffers that drive them take most of the cells' power. The groups
below are therefore given clock gates of their own. Every gate is
instantiated in the RTL through the wrapper ``cxb_register_gate`` around the
kit's ICGx1, so the RTL and the netlist hold the same gate and the
equivalence check compares the flops behind it one for one. Synthesis infers
no further gate behind such a gate.

.. list-table:: Gated register groups
   :header-rows: 1
   :widths: 26 12 12 50

   * - Registers
     - Gates
     - Flops
     - Enable of the gate
   * - ``u_wcomb`` entry state (``ent_hash``, ``ent_read``, ``ent_lines``,
       ``ent_done``, ``ent_drop``)
     - 16, one a channel
     - 2,304
     - Any write of the channel's entries: an allocation, a completed line, a
       drop or an address hash of that channel
   * - ``u_wcomb.wr_line_addr``
     - 16, one a channel
     - 736
     - A write allocation of the channel, a write issued on it, or an address
       word landing for its next write
   * - ``u_wcomb.rd_line_addr``
     - 16, one a channel
     - 736
     - A read allocation of the channel, a read issued on it, or an address
       word landing for its tail read
   * - ``u_rob.successor``
     - 16, one for each 8 tags
     - 896
     - ``link_push`` while the channel's tail tag (``issue_tail``) lies in
       the block
   * - ``u_packer.store`` (half domain)
     - 8, one an entry
     - 1,024
     - A bank slot landing in the entry

The gates of the line addresses and of the slot store open exactly on a
load, with the root reset in the line addresses' enables, so those registers
load unconditionally behind their gate and have no hold multiplexer. The
entry state and the successors are loaded slot by slot or tag by tag under
one gate, so there an enable may open its gate in a cycle in which no
register behind it changes, because each register keeps its own load
condition in the RTL and holds its value when that is false. The enable of a gate is the same-cycle
OR of every load of every register behind it, never a registered copy, and
RTL assertions check in every testbench run that no load happens behind a
closed gate. A gate must also open on every load that a reset level causes,
of its own domain or of another. None of the groups above has a reset. Their
contents are not read after a root reset, because the ring and list valid
state is reset, and across a half reset alone they must hold, which they
do because their gates stay closed while the packer is in reset.

The test enable of every register gate is ``scan_en``. In the shift mode the
gates are open, so every flop behind them shifts at each ``scan_clk`` edge.
In the capture mode a gate passes the capture edge only where its functional
enable is high, and the capture constraints time those enables on
``scan_clk``. The two divider gates keep ``test_mode`` on their test enables.

At the slow corner the root clock reaches a gate about 47 ps before the
flops behind it, since the gate and one level of buffers come after it, and
the gate's latch needs its enable about 51 ps before that edge. An enable
therefore has to settle about 70 ps earlier than a data input of the same
flops. Within the period of 888.9 ps, less 27 ps of uncertainty, the 47 ps
of earlier clock and the 51 ps of latch setup, about 764 ps remain, and the
enables start at registers that switch about 400 to 480 ps after the edge.
Several enable terms (the packer's issue bits through ``wr_take``,
``rd_take`` and ``link_push``) start at half-domain registers, so those
enables are cross-ratio paths into the gate's clock pin, and the clock check
counts the gate clock pins among its capture points.

The store gates are clocked by ``clk_half``, so they stand behind the
divider gate. Their enables come from half-domain registers and have a
whole half period. Every other register of the half and quarter domains
keeps its enable multiplexer. The SRAM clocks are not gated, so the stated
SRAM power stands. In the sign-off power run of layout L11 (workload
activity, typical corner) the clock pins of the gated root-domain flops took
about 6.0 mW of the cells' 27.6 mW. The gates and the tree behind them add a
tree stage of about 20 ps at the slow corner. The gates' test enables are
buffered from ``scan_en`` in groups of 16 by place. ``scan_en`` is held by
case analysis in every mode, so only its slew and capacitance are checked.

Scan test
~~~~~~~~~

In test mode (``test_mode`` at 1) each pattern is applied in three steps on
``scan_clk``:

1. Load: ``scan_en`` is 1 and each of the 16 chains shifts one bit from
   ``scan_in[i]`` at every ``scan_clk`` edge, until every flop holds the
   pattern.
2. Capture: ``scan_en`` falls to 0, the pattern's inputs are applied and one
   ``scan_clk`` edge loads every flop with its functional input. The outputs
   are compared before that edge.
3. Unload: ``scan_en`` rises to 1 and the chains shift the captured state out
   on ``scan_out[i]``, while the next pattern is loaded in the same way.

The sign-off mode ``shift`` times the load and unload steps, and the mode
``capture`` times the capture step. The clock logic behaves as follows in
each step.

.. list-table:: Clock and reset logic in test mode
   :header-rows: 1
   :widths: 28 36 36

   * - Element
     - Load and unload (``scan_en`` 1)
     - Capture (``scan_en`` 0)
   * - Test clock multiplexer
     - selects ``scan_clk``
     - selects ``scan_clk``
   * - Divider gates (``clk_half``, ``clk_qtr``)
     - open at every edge, because their test enable is ``test_mode``
     - open at every edge, because their test enable is ``test_mode``
   * - Phase counter, gate enables, half-edge strobes, ``div_phase``
     - scan flops, which shift chain data
     - take their next value from the loaded counter and ``div_sync``
       register as in the functional mode. The gate enables have no effect,
       and the root units' half-edge strobes follow the counter
   * - Register gates and the gates that synthesis inferred
     - open at every edge, because their test enable is ``scan_en``
     - open only where the functional enable is high
   * - Reset synchronizers
     - scan flops, which shift chain data, so a reset input has no effect
     - the first stage takes the reset input and the second stage's loaded
       value is the domain's synchronous reset for the capture edge
   * - SRAM macros
     - clocked at every edge, with inputs from shifting flops, so they may
       be written
     - clocked at the capture edge, with inputs from the loaded flops

Every ``scan_clk`` edge therefore clocks the root, half and quarter domains
together, and paths between the domains are timed on one clock in both test
modes. The SRAM macros are in no chain, so a pattern must treat their
contents and read data as unknown. ``scan_out[i]`` is the last flop of chain
i through an AND with ``scan_en``, so it is 0 during capture. The tester's
timing and the chain lengths are given in *Integration notes*, section
"Test mode and scan".

Capture simulation
^^^^^^^^^^^^^^^^^^

The own check ``check-capture`` simulates the three steps on the netlist,
the routed one when it exists and otherwise the placed one. It loads 64
random patterns through the 16 chains, gives each one capture edge and
unloads it while the next pattern loads. Every unloaded bit is compared
with the next state that the RTL gives for the same loaded state. The
reference is a second simulation of the RTL alone, in test mode with
``scan_en`` at 0. Each register that the netlist holds on a chain is set by
its RTL name to its loaded value, because synthesis keeps the register
names, and the RTL then gets one ``scan_clk`` edge. The chain order and the
inversions are traced from the netlist, and the chain lengths must agree
with the stitching step's report.

Both sides hold the same random inputs through the pattern, the three
resets among them. The share of ones in the loaded state is 50, 90, 10, 75
and 25% in turn, so that in some patterns the loaded reset synchronizers
release every domain and in others they hold a domain in reset. The outputs
and the SRAM macros' enable, address and write data pins are compared as
well, after the load and before the capture edge. Both
sides use the SRAM models in ``models/``, and after the load the read data
of every macro is set to the same random word on both sides, because the
macros are in no chain and the load writes them with shifting data. The
RTL's assertions are turned off in the reference, since a random state
breaks the invariants that they check. An unknown bit on either side counts
as a difference.

The check fails when a flop other than a spare flop with tied inputs is in
no chain, because such a flop holds no loaded state. For that reason it
does not apply to the metal-only change of release 1.3, whose five flops
are outside the chains. The reference must be the RTL from which the
netlist was built.

.. list-table:: Reach of the capture simulation
   :header-rows: 1
   :widths: 40 60

   * - Element
     - Checked
   * - Next-state logic of every flop on a chain, with the flop's scan
       multiplexer in its functional position
     - yes, for the patterns applied. There is no fault model and no
       coverage figure
   * - Register gates and inferred clock gates
     - through the flops behind them, whose capture follows the functional
       enable
   * - Divider in test mode
     - the phase counter, gate enables and strobes take their next state
       from the loaded counter and ``div_sync``. The divider gates are held
       open by ``test_mode`` on both sides, so their enable path has no
       effect, and the division of ``clk_root`` is not simulated
   * - Reset synchronizers
     - the first stage captures the reset input and the loaded second stage
       acts as the domain's reset
   * - Input and output ports
     - every input other than the clocks and test controls is random, and
       the outputs are compared before the capture edge. ``clk_root`` is
       held at 0
   * - Chains
     - the load and the unload of every flop
   * - SRAM macros
     - their input pins before the capture edge, and their read data as it
       is set on both sides. The contents, the write at the capture edge
       and the path from address to read data are not checked
   * - Timing
     - no cell or wire has a delay. The capture edge is timed in the
       sign-off mode ``capture``
   * - Functional mode
     - not simulated, since ``test_mode`` is 1 throughout

Latency and throughput
----------------------

Both bounds are measured without contention, as defined in *Interface*,
section "Latency and throughput". The paths below count root cycles. A half
cycle is two root cycles, and a wait for the next half edge is one or two.

.. list-table:: Write path, last data beat at the west edge to its MemWr header at the east edge
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Root cycles
   * - RX boundary register
     - 1
   * - Decode and bank write request
     - 1
   * - Bank write, entry marked complete
     - 1
   * - Candidate register, wait for the half edge
     - 1 to 2
   * - Slot choice, with the tail address from registers
     - 2
   * - M2S flit register
     - 2
   * - Total
     - 8 to 9
   * - Margin against the bound of 14
     - 5 to 6

.. list-table:: Read path, last DRS slot at the east edge to the first TX beat at the west edge
   :header-rows: 1
   :widths: 70 30

   * - Stage
     - Root cycles
   * - S2M boundary register
     - 2
   * - Slot decode into the assembly register
     - 2
   * - Beat 1 macro write (beat 0 was written earlier)
     - 1
   * - Line-ready bit
     - 1
   * - Release choice
     - 1
   * - Beat 0 read
     - 1
   * - TX boundary register
     - 1
   * - Total
     - 9
   * - Margin against the bound of 12
     - 3

A MemWr header may go out a flit ahead of its data, so the header is not held
for the bank read. Any stage added for timing must come out of these
margins.

The stated throughput is four 64-byte lines every five flit cycles, which is
ten root cycles, or 4 x 64 B / 8.889 ns = 28.8 GB/s in each direction. The
interfaces carry it as follows:

* RX takes a 256-byte write burst in nine beats (one command beat and eight
  data beats), against the ten root cycles that four lines may take.
* Four MemWr messages need two header slots (two headers a slot) and 16 data
  slots, which is 18 of the 20 slots in five flits.
* Four reads need four MemRd headers on M2S, one a flit, and the same 18 of
  20 slots on S2M for their DRS headers and data.
* TX sends two beats a line, which is 8 of 10 root cycles.

Writes and reads at full rate together would use every RX beat and every
flit slot, so the stated throughput is measured for writes alone and for
reads alone. The memory round trip up to which it holds is 300 root cycles
at 16 channels, as derived in *Interface*, section "RX flow control".

Egress releases at most one line every four root cycles for each channel,
because a picked channel stays masked until its tag list has popped and the
new head's ready bit has been read. One active channel therefore reads at
most 64 B x 1.125 / 4 = 18 GB/s. On two channels the tags that a channel
may hold bound the rate as well, as given in *Interface*, section "Latency
and throughput". The testbench's ``workload`` run offers four-line bursts
at random line addresses, one every ten root cycles, round robin over all
channels, with a round trip of 296 root cycles (252 at 32 channels) and
credits returned at once. It measures writes alone and reads alone over
12,000 root cycles after 3,000 of warm-up, and fails if XOFF holds a ready
write command in that window. The ``read_pair`` run sends four-line reads
alternating between channels 0 and 8, back to back, with a device latency
of 20 to 60 root cycles, and takes its figure over lines 64 to 320.

.. list-table:: Latency and throughput results, testbench on commit 8d15b23
   :header-rows: 1
   :widths: 34 18 16 16 16

   * - Figure
     - Bound
     - Planned
     - Measured
     - Run
   * - Write latency, root cycles
     - at most 14
     - 8 to 9
     - 9
     - ``latency``
   * - Read latency, root cycles
     - at most 12
     - 9
     - 9
     - ``latency``
   * - Write throughput, GB/s
     - at least 28.8
     - 28.8
     - 28.80, no XOFF hold
     - ``workload``
   * - Read throughput, GB/s
     - at least 28.8
     - 28.8
     - 28.82
     - ``workload``
   * - Read throughput, two channels, GB/s
     - at least 28.8
     - 28.8
     - 30.52
     - ``read_pair``

The latencies are the maximum over the samples of the latency run. The
``workload`` run offers exactly the stated rate, so its figures show no
headroom above it. The ``read_pair`` window is short and ends while lines
that waited behind slower ones still leave, so its figure can exceed the
30 GB/s that the bench's link model carries; the sustained figures are
those of *Interface*.

Floorplan
---------

The die is a rectangle 1.5 times as tall as it is wide, sized at 54%
utilization of cells and macros. The outline is fixed at RTL freeze. The
floorplan step computes it from the area of the synthesized cells and the
macros, with each plain flop counted at the area of the scan flop that
replaces it after the floorplan.

RTL freeze: the RTL was frozen at commit 8c109ce and the freeze moved to
commit 737cfa9 with the register clock gating (section "Register clock
gating"), whose reason is the power report of release 1.0 (*Runs*, "Power
recovery"). In between, the assertions were qualified by a first reset
(section "Resets"), because a random-start run of the testbench stopped on
an assertion before reset, and that left the synthesized netlist byte for
byte unchanged. The outline stayed frozen across both changes, and the
floorplan keeps it instead of sizing it from the synthesized area: core
167.346 x 251.100 um, die 171.666 x 255.420 um (43,847 um2 of die), from
layout runs L9 and L10. A later RTL change needs a reason
from a report, a review finding or a failing test, written in its commit. The estimate below was made from the plan's cell count before any
synthesis. Its average cell area assumes about one flop in seven, at
0.29 um2 a flop and about 0.06 to 0.13 um2 a gate.

.. list-table:: Die size estimate
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Area
   * - Write data, 4 x 16.72 x 84.0 um
     - 5,618 um2
   * - Buffer address, 1 x 16.72 x 42.0 um
     - 702 um2
   * - Read lines, 4 x 33.25 x 46.8 um
     - 6,224 um2
   * - Macros together
     - 12,545 um2
   * - Cells, 48,000 x 0.12 um2 (estimate)
     - 5,760 um2
   * - Cells and macros
     - 18,305 um2
   * - Core at 54% utilization
     - 33,900 um2
   * - Width, the square root of 33,900 / 1.5
     - 150 um
   * - Height, 1.5 x width
     - 225 um

In run trial-16 the floorplan step gave a core of 164.5 by 246.8 um
(40,600 um2), larger than the estimate because the block has 74,897 placed
cells instead of 48,000. The macros take 31% of that core. The macro groups
below were checked against the smaller estimated core, so they also fit the
larger one.

The write path runs west to east across the north half of the die and the
read path east to west across the south half. Every fakeram macro has all
its signal pins on one edge on M4, so the macros are placed in pairs whose
pin edges face a shared 6 um channel, which holds the bank pipeline and the
hold buffers. Every edge without pins has a 2 um keep-out. The four
write-data macros stand in a row along the north edge of the core between
the ingress and the packer, each bank as one facing pair, and the address
macro stands east of them with its pins towards the packer. The four
read-line macros stand as a two-by-two block below the middle of the core
between the unpacker and egress, with pair 0 above pair 1, the beat 0 macros
to the west and the beat 1 macros to the east, all facing the middle
channel. The macros block M1 to M4, so the wide buses cross them on M5 to
M7. The clock gates and the root buffer are at the centre, and the register
block is near the south edge.

.. list-table:: Macro groups against a 150 by 225 um core
   :header-rows: 1
   :widths: 30 40 30

   * - Group
     - Width
     - Height
   * - Write-data row and address macro
     - 2 x (2 x 16.72 + 6) + (4 x 2 + 6) + 2 x 2 + 16.72 = 113.6 um
     - 84 + 2 = 86 um
   * - Read-line block
     - 2 x 33.25 + 6 + 2 x 2 = 76.5 um
     - 2 + 2 x 46.8 + 2 x 2 + 2 = 101.6 um

The north row is centred and leaves about 18 um on each side for the ingress
and the packer. The read-line block fits the south half of 112.5 um with
about 11 um to spare. The die adds a margin of eight rows (2.16 um) around
the core for the edge pins.

Pins follow the neighbours' orders, which the team writes (*Integration
notes*, section "Pins"). West pins hold RX and its XOFF in the north part and
TX and its XOFF in the south part. East pins hold M2S in the north part and
S2M in the south part. Clocks, resets, scan, ``div_sync``, ``div_phase`` and
the register port are on the south edge, with ``clk_root`` near the middle.
West and east pins are on M4 and M6, and south pins on M5. A 225 um edge
has about 4,690 M4 tracks and 3,520 M6 tracks, so the 1,068 east pins,
split between the two layers, use about one M4 track in nine and one M6
track in seven.

Spare cells
~~~~~~~~~~~

The layout carries spare cells, so that a later functional change can be
made in the metal layers alone. They are placed in 70 groups of 16 cells,
1,120 cells and 116.3 um2 in all, which is about 1% of the cell area. A
group holds what a register bit needs with its next-state logic (set,
write 1 to clear, hold) and its read path into the register read
multiplexer, or a few gates of detection logic beside the packer.

.. list-table:: Cells of one spare group
   :header-rows: 1
   :widths: 30 10 60

   * - Cell (RVT)
     - Count
     - Use
   * - ``SDFHx1``
     - 1
     - register bit, the scan flop that the flow uses for every register
   * - ``NAND2x1``, ``AND2x2``
     - 2, 1
     - next-state terms, address decode
   * - ``NOR2x1``, ``OR2x2``
     - 2, 1
     - next-state terms, detection
   * - ``AOI21x1``, ``OAI21x1``
     - 1, 1
     - set and clear with hold
   * - ``AOI22x1``, ``OAI22x1``
     - 1, 1
     - read multiplexer leg
   * - ``INVx1``, ``BUFx2``
     - 2, 1
     - polarity, drive
   * - ``TIELOx1``
     - 1
     - holds every input of the group at 0
   * - ``TIEHIx1``
     - 1
     - spare constant 1, output open

Every input of a group is tied to the group's own ``TIELOx1``, the flop's
``D``, ``SI``, ``SE`` and ``CLK`` included, and every output is open. The
tied clock keeps the spare flop off the clock tree and out of the scan
chains. Instances are named ``spare_NN_ROLE`` (such as
``spare_07_aoi21``) and each group's tie net ``spare_NN_zero``.

The groups are added once the clock tree is built and its hold repair is
done, at the start of global routing, so that neither the placement that
the tree is built on nor the tree itself sees them. They take only free
row space, which is each row less every placed cell, the macros, the
placement blockages and a margin around every clock cell. The clock cells
are the drivers of the clock nets: the test clock multiplexer, the root
buffer, the divider and register clock gates and the tree buffers. The
margin is 2 um along the row, on the cell's own row and on the rows above
and below it, so that the later repairs and legalizations can still move
a tree buffer or a clock gate without meeting a spare cell. The box
between the two pins of every clock net with a single sink, such as a
stage of an SRAM clock line (section "Constraints and flow"), is kept free
too, so that the groups do not change how those long wires are routed.
Every spare cell is fixed and dont_touch.

1.0% of the cell area at that point (11,259 um2 on layout G7) divided by a
group's 1.662 um2 gives 68 groups, which a grid of 7 columns by 10 rows
rounds up to 70, with a pitch of 23.9 by 25.1 um. Each grid point off the
macros is the target of one group (54 groups). Each of the 16 grid points
on a macro is replaced by a target at the point of the core that is
farthest from every group placed so far, which puts these groups along
the macro edges and in the macro channels. A group is built around its
target: its widest cell takes the free place nearest the target, and
every further cell the free place nearest that first cell, with a row
counted as four times its height. In an empty row the group abuts in one
row, and among placed cells it fills the gaps of a few neighbouring rows.

No point of the core may be more than 25 um from the centre of a spare
group, and no group may spread over more than 9 um. The grid alone would
give 17.3 um, half the diagonal of a grid cell. The macros are reached
only from their edges, and the points inside the read-line macros raise
the figure to 24.0 um on layout G7, where the widest group spreads over
7.2 um. A group at the top of a channel between two write-data macros
packs across the channel's rows among the SRAM clock line's buffers and
their clearance, and spread over 8.7 um with release 2.0's RTL, so the
bound is 9 um and not the 8 um first set on layout G7.

The floorplan check holds the placed layout and the settings. The placed
layout must hold no spare cell, and the spare share must lie within 0.8%
to 1.2%. With the layout after global routing (``make check-spares``,
also run by the global routing stage before its database counts as
built) it checks the groups and the straps at the row ends as well. It fails when a point of the core is
farther than 25 um from a group, when a group spreads over more than
9 um, lacks a cell of its mix or has an input off its tie, when the spare
cells are outside 0.8% to 1.2% of the cell area, and when a spare cell
lies nearer than the flow's margin (at least 1 um) to a clock cell on its
own or a neighbouring row.

Release 1.2 created the groups after global placement, before the cells
were legalized, and fixed them there. The cells around them were moved,
the register clock gates and leaf buffers among them, and the tree was
then built on that placement. On its layout I4, 8 groups abut a clock
cell on their own or a neighbouring row, and the tree lost 4 to 18 ps of
insertion, skew and cross-ratio skew against the same flow without spares
(runs *Release 1.2* and *Spare placement*).

``make bare-layout`` builds the same layout without spare cells in
``build/bare``, from the database of the clock tree stage: it takes over
the stages up to the tree as they are and runs the later ones with a spare
share of 0. ``make spare-cost`` then compares the two layouts. The spare
groups may add at most 3 ps to the insertion, the skew and the
cross-ratio skew of each clock (the project's clock check at the slow
corner with each layout's parasitics) and at most 0.05 points to the
static drop of each rail (sign-off's drop group).

A metal-only change keeps every cell in place, the spares included, and
leaves the base layers unchanged. It rewires M1 to M7 and the vias between
them, and the M8 and M9 grid stays as it is. To use a spare input, the tie
net's wire and via to that pin are removed and the pin is routed to the
new net. Inputs that the change does not use stay on the tie. A spare
flop's ``CLK`` is cut from its tie and joined to the clock of its new
domain (``clk_qtr`` for a register bit), whose tree then has one more
sink, and ``SE`` and ``SI`` can be joined to ``scan_en`` and a chain in
the same way. A constant bit that must change from 0 to 1, such as a bit
of the ID register's read value, is taken from the ``TIEHIx1`` of the
nearest group.

The change is made on the final database in four sessions. An edit script
reconnects the pins, fails when a spare input that it takes is no longer
on its group's tie or when a touched net does not end with one driver and
a load, removes the wires of every touched net, and writes the design as
DEF with the list of touched nets. ``flow/eco_hold.py hold`` marks the
wiring of every other net fixed, and ``flow/eco_route.tcl`` routes the
touched nets around it and fails on a router violation on a signal net.
``flow/eco_hold.py release`` compares the components, pins and supply
wires of the result with the base's final DEF, fails on any difference,
and marks the wiring routed again. ``flow/eco_finish.tcl`` writes the
result as the database that the stock final report and GDS steps read.
Only the edit list belongs to one change. ``make eco-layout
METAL_ECO_EDIT=SCRIPT`` runs the four sessions on the build's final
database and writes the result to ``build/eco/final``. These steps do not depend on
where the groups stand.

Metal-only change of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 adds STATUS bit 4 (``credit_overflow``) and reads the ID as
0xCB02_00NN (*Interface*, sections "Credits and ready" and "Register
port"). It is made on release 1.2's routed database in the metal layers
alone. The RTL of the change was a patch in ``eco/``, and its edit script
``flow/eco_metal.tcl``, both kept at tag ``v1.3``, and the plan
below was taken from release 1.2's routed netlist. Net names such as
``_019538_`` are those of that netlist, which rebuilds unchanged.

Release 2.0 carries the change in its RTL, in the unit ``cxb_m2s_credits``.
There the bit is set by the carry out of each counter's next-value sum,
which is the same function as the detection below over every count that
the counters can reach, and its flops are ordinary flops in the scan
chains.

A counter passes 255 exactly when its top bit falls while its next value
is below 64. With a change of -3 to +3 a half cycle, a counter at 128 or
more cannot fall below 125 without wrapping, and a wrap from 253 to 255
lands on 0 to 2. The detection therefore reads the counters' flops and
their ``D`` pins only, as ``set = q7 & ~d7 & ~d6`` for each class, and
needs no adder. The bit itself follows the other STATUS bits: a flop in
the half domain, cleared by the half reset and by a change of the clear
toggle, which two half-domain flops copy from the quarter domain. The
quarter domain has the toggle flop (bit 4 of the clear toggles), the
status copy and one more leg of the read multiplexer.

.. list-table:: Logic built from spare cells
   :header-rows: 1
   :widths: 12 30 58

   * - Group
     - Cells used
     - Function
   * - 31
     - ``INVx1``, ``NOR2x1``, ``INVx1``, flop
     - ``q7`` of Req, ``~d7 & ~d6`` of Req, clear copy flop
   * - 29
     - ``INVx1``, ``NOR2x1``
     - ``q7`` of RwD, ``~d7 & ~d6`` of RwD
   * - 30
     - ``AOI22x1``, ``NAND2x1``, ``AND2x2``, flop, ``BUFx2``
     - set of either class, hold, clear and half reset; the
       ``credit_overflow`` flop, and a buffer for its long net to group 03
   * - 32
     - ``INVx1``, ``NAND2x1``, ``OAI21x1``, ``AND2x2``, flop
     - clear previous flop, no-clear term (XNOR of the two copies) and
       the half reset (``net6809``, high out of reset)
   * - 09
     - ``AOI21x1``, ``NAND2x1``, ``OAI21x1``, ``AND2x2``, flop, ``BUFx2``
     - clear toggle bit 4: flips after the quarter reset and on a STATUS
       write with data bit 4 at 1 (``_019350_`` started, ``_019699_`` no
       STATUS write, ``_019344_`` out of reset), and a buffer for its long
       net to group 31
   * - 03
     - ``NOR2x1``, flop, ``INVx1``, ``AOI21x1``, ``INVx1``
     - status copy (``_019538_``, reset or not started), read leg
       ``_019513_ & status`` ORed into ``_019534_`` at the ``A1`` pin of
       ``reg_rdata[4]``'s ``OA21x2``
   * - 04
     - ``OR2x2``, ``TIELOx1``
     - ID bit 17 from the ID decode ``_019537_``, and bit 16's ID leg
       (``B`` of ``_084968_``) moved onto the group's tie

The three half-domain flops take the clock leaf of the Req counter
(``clknet_leaf_55__014422_``), and the two quarter-domain flops that of
STATUS bit 3's toggle and copy (``clknet_leaf_2__014464_``). Their ``SE``
and ``SI`` stay on the tie, so the five flops are outside the scan chains
and their logic is not covered by scan patterns.

The change uses 32 spare cells of 7 groups and adds no cell. It changes the
pins of 53 nets, 28 new and 25 of release 1.2 (seven spare tie nets, two
clock leaf nets and 16 signal nets), and only these may be routed again.
The two nets that cross about 130 um between the register port and the
packer are driven by a group's ``BUFx2``, because a flop's ``QN`` gave
them 0.44 ns of slew at the slow corner against the 0.32 ns limit.
Every other net keeps its wiring, and the router is given them as fixed
wires.

The slowest new path starts at the Req and RwD counters' next-state logic,
which met setup with 222 ps and 232 ps to spare at the slow corner on
release 1.2, and adds ``NOR2``, ``AOI22``, ``NAND2`` and ``AND2`` with
about 40 um of wire, about 110 ps. The quarter-domain paths had over
2.9 ns of slack, and the crossings between the half and quarter domains
have a half cycle of 1.78 ns for about 130 um of wire. The two clear
copies sit on one clock leaf, so the path between them has no skew for
hold.

Power grid and IR drop
----------------------

Signals are routed on M1 to M7, and M8 and M9 carry the power mesh, with the
block's supply pins on M9. The M1 and M2 rails are joined to the mesh by
stacked straps on M5 and M6, which also cross every macro to reach its M4
supply pins, and by M7 straps every 21.6 um.

The M8 straps come in pairs every 21.6 um, VSS below VDD, so the last VSS
strap of the mesh lies 10 um below the north edge of the core and the last
VDD strap 7 um below it. The write-data macros stand against that edge,
and the channels between them open onto it. The top rows of those
channels were fed only along their rails and M5 straps from the channel's
M7 straps down to that last pair, and on release 1.2 the block's worst
VSS point lay there, on the top row of the bank gap (9.07 mV, 1.30%).
One more VSS strap on M8 therefore runs along the north edge, 0.7 um
inside the core, joined to every M7 strap under it and to every M9 strap
over it. VDD's last strap lies 3 um nearer the edge, and its drop at the
same point was lower (7.63 mV). The drop maps before and after are shown
in the run record *Spare placement*.

The rows beside a macro stop at its 2 um keep-out, and with M5 pairs every
5.4 um their rail ends lay up to 5.2 um past the last pair, fed along M1
and M2 alone. On release 2.0's first layout V1 the worst points of both
rails were at such ends, the worst of all at a tree buffer at the east end
of a row west of the read-line macro ``u_rob.u_line1a`` (7.72 mV, 1.10%),
and the spare groups' drop cost came from the current drawn there. Every
row end beside a macro that lies more than 1.5 um from the M5 pairs
therefore has a pair of its own, 0.36 um inside a west end or 0.55 um
inside an east end, running the height of the core like the others and cut
at the macros (13 pairs). The grid is built again with them when global
routing starts, so the placement and the clock tree do not see them. The
floorplan check, on the layout after global routing, fails when a row end
beside a macro lacks a VDD or a VSS strap within 1.5 um. The drop maps
before and after are shown in the run record *Release 2.0*.

The stated SRAM figures are added by sign-off to each macro's own Liberty
power. The Liberty views give 1.345 pJ at each clock edge, rising and
falling, and 0.129 mW of leakage, so a macro whose clock runs every root
cycle takes 2 x 1.345 pJ x 1.125 GHz + 0.129 mW = 3.16 mW.

.. list-table:: SRAM power for IR drop
   :header-rows: 1
   :widths: 28 10 20 20 22

   * - Macro
     - Count
     - Stated, each
     - Liberty, each
     - Together
   * - ``fakeram_256x128``
     - 4
     - 4 mW
     - 3.16 mW
     - 28.6 mW
   * - ``fakeram7_64x256``
     - 4
     - 3 mW
     - 3.16 mW
     - 24.6 mW
   * - ``fakeram_256x64``
     - 1
     - 2 mW
     - 3.16 mW
     - 5.2 mW
   * - All nine
     -
     - 30.0 mW
     - 28.4 mW
     - 58.4 mW

The static drop must stay within 3% of the supply on each rail, which is
21 mV at the typical corner of 0.70 V. The block is one level, so it takes
the whole limit. At 0.70 V the SRAM load alone draws 58.4 mW / 0.70 V =
83 mA, so the grid's effective resistance from the supply pins to the
macros must stay below 21 mV / 83 mA = 0.25 ohm before the logic's share is
added. The logic power comes from the activity of the workload run. The
SRAM clocks run in every root cycle, so the Liberty part and the stated
SRAM power are those of ungated macros. The Liberty power is typical only,
so the drop is an estimate.

.. list-table:: Power and IR drop results
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Limit
     - Measured
   * - Total power at the workload's activity
     - 81.0 mW (goal)
     - 80.62 mW (release 2.1, whole run R17)
   * - Static drop on VDD
     - 21 mV (3%)
     - 5.25 mV, 0.75% (R17)
   * - Static drop on VSS
     - 21 mV (3%)
     - 5.34 mV, 0.76% (R17)

Constraints and flow
--------------------

The constraints are one file for each mode, ``constraints/cxb_func.sdc``,
``constraints/cxb_shift.sdc`` and ``constraints/cxb_capture.sdc``, arranged by
clock and interface, in ps and fF.
They set the clock uncertainty (27 ps setup and 8 ps hold), 5% derates early
and late on cells and nets, and 10% on the SRAMs, which have typical views
only. Port delays count from the mean clock arrival at the port registers.
The asynchronous reset inputs get a maximum delay and no hold check, with a
written reason in the functional mode. The two test modes time them as
ordinary inputs on ``scan_clk``, because the tester applies them with the
rest of a pattern. By case analysis the functional mode sets ``test_mode``
and ``scan_en`` to 0, the shift mode sets both to 1, and the capture mode
sets ``test_mode`` to 1 and ``scan_en`` to 0.

Every input and output is registered at the boundary, so the budget left
inside the block is the clock period less the outside delay and the setup
uncertainty. The margins below are before the derates.

.. list-table:: Port budgets
   :header-rows: 1
   :widths: 34 16 20 30

   * - Interface
     - Period
     - Outside delay
     - Left inside the block
   * - West inputs and ``div_sync``
     - 888.9 ps
     - 400 ps
     - 461.9 ps
   * - West outputs and ``div_phase``
     - 888.9 ps
     - 420 ps
     - 441.9 ps
   * - East inputs
     - 1,777.8 ps
     - 850 ps
     - 900.8 ps
   * - East outputs
     - 1,777.8 ps
     - 900 ps
     - 850.8 ps
   * - Register port, each way
     - 3,555.6 ps
     - 1,600 ps
     - 1,928.6 ps

Paths between the rates are timed at one root period of 888.9 ps. The
hardest of them is the packer reading a root-rate SRAM bank, where the
macro's 218 ps clock-to-output leaves about 500 ps for wire and the slot
multiplexer after setup, uncertainty and derates. The three cross-ratio
paths named as the main risks have the worst slacks below on the signed-off
layout (layout L11, closing run C1, slow corner with parasitics,
``make risk-paths``).

.. list-table:: Cross-ratio risks
   :header-rows: 1
   :widths: 28 36 36

   * - Risk
     - Worst setup path
     - Worst hold path
   * - 512-bit line split into root-rate beats
     - +381.8 ps, ``u_unpacker.line_data[803]`` to the read-line macro
       ``u_rob.u_line0b.u_ram``
     - +109.6 ps, ``u_unpacker.line_data[943]`` to
       ``u_rob.u_line0b.u_ram``
   * - Half-rate packer reading root-rate SRAM banks
     - +143.2 ps, ``u_wcomb.bank_rd_data[329]`` to
       ``u_packer.cxl_m2s_flit[473]``
     - +69.0 ps, ``u_wcomb.bank_rd_data[440]`` to ``u_packer.store[22]``
   * - Quarter-rate configuration fan-out to the channel contexts
     - +239.9 ps, ``u_regs.cfg_xoff_thresh[3]`` to
       ``u_ingress.thresh_plus[11]``
     - +97.9 ps, ``u_regs.cfg_chan_en[7]`` to ``u_ingress.cnt_drop_len[6]``

Synthesis uses the slow corner with RVT, LVT and SLVT cells. Flops are RVT,
the clock tree is SLVT for the insertion target, and SLVT stays at or below
28% of cells. Synthesis keeps every register and the instantiated
clock gates, and infers clock gates on wide data registers. The layout uses
the stock flow with the project's own floorplan, pin, macro, power grid,
scan, clock tree, spare cell and repair steps as hooks. Scan flops are swapped in after
the floorplan, and 16 balanced chains are stitched by location after the
first global placement; along each chain, windows of 10 um take the flops
of one clock source (a clock gate, a divider gate or the root) after the
other, so that few shift paths cross between gated branches. The clock tree
is built from the centre with a skew bound. The SRAM clock pins are kept
off the tree builder, which would give the macros a tree of their own, and
are then driven each along a line of buffers, one every 40 um at most,
from the root tree net whose estimated arrival at the pin comes nearest
the median arrival of the root registers. The lines are drawn at double
spacing. The spare cells are added after the tree, before global routing
(section "Spare cells"), together with the straps at the row ends (section
"Power grid and IR drop"). Setup is repaired to a margin
of 55 ps. Sign-off reads the routed setup 8 to 15 ps better than the flow,
and the flow ends 5 to 20 ps over its margin, so this keeps about 70 ps at
sign-off, where a repair to a few picoseconds leaves paths on slow cells
whenever placement alone comes close to the period. Hold repair mends only the ends
under its margin of 22 ps, which covers the few picoseconds that sign-off
reads worse than the flow. The last violations are fixed by a scripted ECO
stage on the routed database, which repairs hold in the shift mode, the
functional mode and then the capture mode wherever a mode has under 21 ps,
up to 22 ps, so that the block keeps at least +15 ps at sign-off and a top
that times the block flat still finds hold margin inside it. The scripts that name the tools are in ``tools/``.

.. list-table:: Clock targets
   :header-rows: 1
   :widths: 50 25 25

   * - Target
     - Limit
     - Measured
   * - Insertion delay, ``clk_root``
     - at most 350 ps
     - 274 ps
   * - Insertion delay, ``clk_half`` and ``clk_qtr``
     - at most 420 ps
     - 263 ps and 264 ps
   * - Skew within each domain
     - at most 80 ps
     - 25, 15 and 6 ps
   * - Skew between launch and capture clocks on cross-ratio paths
     - at most 80 ps
     - 18 ps (root and half), 12 ps (root and quarter)
   * - SLVT share of cells
     - at most 28%
     - 3.4% of 79,494 cells

The measured figures are from the project's clock and SLVT checks on layout
L11 (closing run C1), at the slow corner with the layout's parasitics.
Insertion is the latest arrival at any register or macro clock pin. The
tree's buffers, the test clock mux and the clock gates are SLVT, the root
buffer is the tree's own BUFx12f, and the trunk from the south pin to the
centre is drawn at three times the width.

Verification
------------

The protocol's ordering rules are model-checked before the RTL of the
ordering logic is written. Two Murphi models, run by ``make model`` outside
CI, are used:

* ``formal/cxb_msgs.m`` models the messages, with two channels, a ring of
  two entries and two read tags for each channel, one credit for each class,
  NDR and DRS returning in any order, late responses, and each reset. A
  message that a state does not expect is an error.
* ``formal/cxb_pipe.m`` models the packer and egress pipeline cycle by cycle,
  with its candidate registers, masks and tables, and only the stalls and
  bypasses stated here. One cut of it steps the root domain cycle by cycle
  inside half cycles that a disagreeing ``div_sync`` pulse lengthens, with a
  root reset of any length in any root cycle.

They check that no read passes an earlier write, that a later write to a line
wins, that no entry or tag is reused while a message naming it may still
arrive, that lines are released in request order and once, and that nothing
deadlocks, also with one channel held by XOFF.

A Python reference model (``model/cxb_model.py``) gives the expected west and
east traffic. The self-checking testbench is written from this document and
*Interface* by an engineer other than the RTL's author. Its runs are listed
below. Each ends with ``BENCH PASS`` when every check held.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Purpose
   * - ``workload``
     - Sustained write phase and read phase at the stated rate and round
       trip, as in "Latency and throughput". Prints ``FIGURE write_gbps``,
       ``FIGURE write_xoff_cycles`` and ``FIGURE read_gbps`` and gives the
       activity for power.
   * - ``read_pair``
     - Reads on two channels, run after ``latency``. Prints
       ``FIGURE read_pair_gbps`` and the round trip in its window.
       ``make read-pair-cases`` runs it sustained at the device latencies
       of *Interface*, section "Latency and throughput".
   * - ``latency``
     - Isolated lines. Prints ``FIGURE write_latency_cycles`` and
       ``FIGURE read_latency_cycles``, the maximum over its samples. Then
       lone write bursts of two and four lines on every channel, laid so
       that every pair of neighbouring ring slots falls inside one burst,
       and then four-line bursts that fill every channel's ring once, with 12
       idle cycles before each data beat, whose entries reuse slots of sent
       lines. Each
       line's MemWr header must leave within the 9 root cycles of the write
       path above, counted from that line's own last beat, and never before
       it.
   * - ``random``
     - Random mixed traffic on all channels (seed 1).
   * - ``reset_root``
     - Root reset alone in mid-traffic, then an access in the first cycle
       after it ends.
   * - ``reset_slip``
     - Root resets inside a half cycle that a disagreeing ``div_sync``
       pulse lengthens, during a read and during a write whose lines issue
       every second half edge: one root cycle at each offset, 2 to 9 root
       cycles long, with a one-line or two-line read arriving inside the
       long half cycle, and with a half or quarter reset overlapping.
       ``reset_slip_write`` runs its write cases alone.
   * - ``reset_slip_burst``
     - The same for full-rate writes, whose next line is chosen at the half
       edge after its own and whose headers run ahead of their data, and
       for writes of two channels in one flit, with and without the root
       reset.
   * - ``reset_half``
     - Half reset alone in mid-traffic, with the link model draining, then an
       access in the first cycle allowed after it.
   * - ``reset_qtr``
     - Quarter reset alone in mid-traffic, then a register access in the
       first cycle after it ends. STATUS bit 4, set after one clear, read at
       quarter edges 3, 4 and 5 after the reset, also with two disagreeing
       ``div_sync`` pulses captured at quarter edges 3 and 4.
   * - ``malformed``
     - Every drop and wrong beat count, and the counters.
   * - ``flow``
     - Credits and XOFF both ways, with one channel held while the others
       run.
   * - ``divsync``
     - Agreeing and disagreeing ``div_sync`` pulses, ``div_phase`` and
       ``phase_slip``, and disagreeing pulses while a four-line read on
       each of sixteen channels leaves west.
   * - ``regs``
     - Every register, the handshake and the idle values.
   * - ``hazard``
     - Writes and reads to one line within and across channels, and on
       every channel and ring slot a rewrite of a line that an outstanding
       write holds, at random line addresses, as the line after the
       candidate and as the candidate.
   * - ``ready``
     - The two sides leaving reset in different cycles, and the initial
       credit grants.

The sign-off list and ``make sim-verilator`` run ``reset_root``,
``reset_slip`` and ``reset_slip_burst`` as one entry
(``+test=reset_root+reset_slip+reset_slip_burst``), which keeps the list at
twelve runs. Runs joined by ``+`` share one bring-up and follow each other.

In the reset-slip cases no MemRd or MemWr may name a line accepted before
the root reset and chosen at the third root edge after its release or
later, no line of a dropped read may leave west, every issued write must
get its data and NDR, and a later two-line write and read on each channel
that took part must complete with their own data. ``+slip_case``,
``+slip_index`` and ``+slip_offset`` select cases, and ``+slip_sync=0``
runs them without the pulse as a control (*Runs*, "Root reset in a
lengthened half cycle").

The testbench models both M2S credit counters from the rule in
*Interface*, section "Credits and ready", one half edge at a time, from the
returns, the ready level and the messages seen at the ports. It fails a
message issued with no credit by that rule, and judges STATUS bit 4 at
every STATUS read against the read and clear windows of section "Register
port" and the half and quarter resets. The ``flow`` run takes each counter
past 255 in mid-traffic, launches a return of 3 on a counter at 253 three
and four half cycles ahead of a lone message's flit, and launches returns
on a full Req counter with ``cxl_link_ready`` and ``rst_half_n`` falling.
The three reset runs set the bit before their reset, the ``ready`` run
returns credits while ``cxl_link_ready`` is low, and every run ends with
the bit clear. The ID checks expect 0xCB04_00NN.

The project's own scripts cover what sign-off does not measure: insertion
delay for each clock, skew within each domain, skew between launch and
capture clocks on every cross-ratio path, SLVT share, a scan shift
simulation through every chain, a capture simulation through the chains
against the RTL (section "Capture simulation"), a four-state simulation in
which no control output is unknown after reset, and the floorplan and scan
targets.

Model-checking results
----------------------

Both models were run by ``make model`` as described in *Model checking*,
which gives their sizes, run times and what they leave out. The design runs
``msgs``, ``pipe_packer``, ``pipe_egress`` and ``pipe_reset`` find no error.
The liveness properties of the message model and the packer cut are proved
at a smaller size, in ``msgs_live`` and ``pipe_packer_live``. Each variant
run turns one rule off and finds the failure that the rule prevents, and
each of those failures is covered by a testbench run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run
     - Failure found with the rule turned off
   * - ``msgs_no_drain``
     - A late NDR or DRS names a buffer or tag that is not outstanding.
   * - ``msgs_no_ring_wait``
     - An NDR arrives for an entry that was not issued.
   * - ``msgs_no_hash_hold``
     - A later write passes an earlier write of its line.
   * - ``pipe_no_read_mask``
     - A stale read candidate issues again after its read has issued.
   * - ``pipe_no_write_mask``
     - A stale write candidate issues again after its write has issued.
   * - ``pipe_no_tag_countdown``
     - A tag is given to two reads.
   * - ``pipe_no_credit_countdown``
     - A Req credit is spent twice.
   * - ``pipe_egress_no_mask``
     - A line is sent twice.
   * - ``pipe_egress_short_mask``
     - A line is released before its data or from an empty list.
   * - ``pipe_reset_last_cycle_read``
     - With the hold read only in the last root cycle of the half cycle (release
       1.2), a read is issued for an entry that a root reset dropped.
   * - ``pipe_reset_last_cycle_write``
     - The same for a write.
   * - ``pipe_reset_last_cycle_new``
     - The same rule issues a read that arrived after the reset from the
       stale candidate.

The models made the following rules necessary, and the design holds each
of them:

#. A write that a half reset retires counts as completed in its ring entry.
   The entry is freed when it reaches the tail, in ring order, as after an
   NDR.
#. After a half reset the link layer drains or cancels every earlier
   transaction before it raises ``cxl_link_ready``. The bridge issues
   nothing and takes no S2M flit until it has sampled ``cxl_link_ready``
   at 1.
#. A ring entry may be taken again while the link layer still drains a
   retired write that named it, because no response reaches the bridge
   before ``cxl_link_ready`` rises.
#. After a root reset an NDR for a cleared entry is consumed and clears the
   buffer's outstanding bit. A DRS for a tag whose list was cleared is
   consumed and discarded, and the tag becomes free only then. The tag
   offer excludes every tag whose outstanding bit is set. A DRS sets its
   tag's ready bit only while the tag is outstanding, so a DRS that reaches
   the reorder tracker in the first half cycle of a half reset, after the
   reset has freed its tag, leaves no free tag ready.
#. After a root reset a channel's ring stays closed until none of its
   buffers is outstanding.
#. The same-line hold compares a MemWr with every earlier write of its
   channel that awaits its NDR.
#. The packer issues the oldest waiting read or the oldest complete write
   of a channel's ring when the registered candidate allows it, and only
   when that entry is still valid. In a lengthened half cycle the root
   hold (section "Units") keeps this rule. The model run ``pipe_reset``
   checks it with a root reset in any root cycle of a lengthened half
   cycle, the testbench runs ``reset_slip`` and ``reset_slip_burst`` check
   it at the ports, and the mutant 102 proof proves it as a lemma at 16
   channels (*Mutant 102 proof*, "Release 2.0").
#. The tag offer registered at a half edge excludes the tag issued in the
   cycle that ends at that edge. The credit-available bits are computed
   from the counters' next values.
#. Egress masks a channel from the cycle after its pick until a head-ready
   bit computed after the pop is in use, which is two cycles when the pop
   follows the pick by one cycle.
#. A channel that issued is masked from the next choice even when nothing
   waits behind the issued entry, because its stale candidate would issue
   the entry again.
#. The packer holds its choice from a root reset's rise to the next half
   edge. Release 1.2 read ``root_hold`` only in the last root cycle of the
   half cycle, and a one-cycle root reset early in a half cycle that a
   disagreeing ``div_sync`` pulse lengthens let a candidate registered
   before the reset issue after the ring was cleared. The shortest trace is
   the case of ``reset_slip`` and ``reset_slip_write`` at offset 2
   (*Model checking*, "Stale issue after a root reset"). The RTL of
   releases 1.2 and 1.3 does not hold this rule, and both runs fail on it.

Rules 1 to 6 are seen at the ports and are stated in *Interface*, sections
"Resets", "Credits and ready" and "Ordering and shared resources". Rule 9
sets the release rate of one line every four root cycles for each channel
given in section "West TX".
