Integration notes
=================

The ``cxb`` block is one Interlaken-to-CXL.mem bridge of the packet-buffer
chiplet, and the chiplet places four copies of it. Each copy abuts the
Interlaken protocol layer on its west edge and the CXL link layer on its
east edge, and takes its clock, resets, divider sync, scan and register
port on its south edge. It is one flat level with nine SRAM macros, built
with 16 channels. The behaviour at the ports is specified in *Interface* and
the design in *Specification*.

The figures in these notes are those of release 2.1 (*Runs*, "Release
2.1"), on the layout of commit 56eedd7 (tag ``v2.1``), from the runs named
with them. That layout is built from the synthesis of release 2.1's RTL
with the layout scripts of release 2.0, so its cells, placement and clock
tree are new.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Run
     - What was run
   * - R17, S17, H12
     - ``make signoff SIGNOFF_ARGS=--record``, the release run of the
       sign-off and ``make handoff`` from one clean checkout of commit
       56eedd7 (tag ``v2.1``): the whole sign-off, with the power and drop
       checks on the workload run of the testbench on the routed netlist,
       the project's own clock, scan, capture and latency checks, and the
       views with the open timer's latency, port margin and power reports
       at the slow, fast and typical corners
   * - R16
     - ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout of
       commit 8d15b23, which built the same layout (the same DEF and
       netlist) with the bench before its last mutant checks
   * - R15, S15, H10
     - Release 2.0's ``make signoff``, release run of the sign-off and
       ``make handoff`` from one clean checkout of commit 8447876 (tag
       ``v2.0``) on layout V2: the whole sign-off, with the power and drop
       checks on the workload run of the testbench on the routed netlist,
       the project's own clock, scan, capture and latency checks, and the
       views with the open timer's latency, port margin and power reports at
       the slow, fast and typical corners
   * - R13
     - ``make signoff`` from a clean checkout of commit d602515 on layout
       V1: the whole sign-off, with the power and drop checks on the
       workload run of the testbench on the routed netlist, and the
       project's own clock, scan, capture and latency checks
   * - R14, S14, H9
     - ``make signoff``, the release run of the sign-off and ``make handoff``
       from one clean checkout of commit fff97fd (tag ``v2.0-v1``), on
       layout V1 rebuilt
   * - H8
     - ``make handoff`` on layout V1, from the same checkout as R13: the
       views, their check, and the open timer's latency, port margin and
       power reports at the slow, fast and typical corners
   * - H7
     - ``make handoff``: the views, their check, and the open timer's
       latency, port margin and power reports at the slow, fast and typical
       corners
   * - R11
     - release 1.3's whole run on layout M3, release 1.2's layout I4 with
       the metal-only change

Block outline and pins
----------------------

The die is 171.666 um wide and 255.420 um tall. Signals are routed on M1 to
M7, and M8 and M9 carry the supply mesh. The abstract blocks M1 to M7 over
the whole die and gives both supplies as pins on M8 and M9, so the chiplet's
mesh can run over the block and join it on either layer.

.. list-table::
   :header-rows: 1
   :widths: 12 10 14 64

   * - Edge
     - Pins
     - Layers
     - Contents, north to south or west to east
   * - West
     - 593
     - M4, M6
     - RX with ``ilk_rx_xoff`` in the north half, TX with ``ilk_tx_xoff``
       in the south half
   * - East
     - 1,068
     - M4, M6
     - M2S with its credit inputs and ``cxl_bridge_ready`` in the north
       half, ``cxl_link_ready`` and S2M with its credit outputs in the south
       half
   * - South
     - 121
     - M5
     - Scan, test controls, resets and ``div_sync`` west of the middle,
       ``clk_root`` at x = 84.876 um, ``div_phase`` and the register port
       east of it, all within 40 um of the middle
   * - Supplies
     - 2
     - M8, M9
     - ``VDD`` and ``VSS`` straps, 1.6 um wide at a 21.6 um pitch

The pin orders are written by ``flow/pin_order.py`` and handed off as
``pins_west.txt``, ``pins_east.txt`` and ``pins_south.txt``. Each file lists
one port bit a line, from north to south on the west and east edges and from
west to east on the south edge. A line holding ``--`` divides the groups of
an edge: the north and south halves on the west and east edges, and on the
south edge the pins west of ``clk_root``, the clock, and the pins east of
it. The ports appear in the order below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Ports, in list order
   * - West, north half
     - ``ilk_rx_valid``, ``ilk_rx_sop``, ``ilk_rx_eop``, ``ilk_rx_chan``,
       ``ilk_rx_data``, ``ilk_rx_xoff``
   * - West, south half
     - ``ilk_tx_valid``, ``ilk_tx_sop``, ``ilk_tx_eop``, ``ilk_tx_err``,
       ``ilk_tx_chan``, ``ilk_tx_data``, ``ilk_tx_xoff``
   * - East, north half
     - ``cxl_m2s_valid``, ``cxl_m2s_flit``, ``cxl_m2s_req_crd``,
       ``cxl_m2s_rwd_crd``, ``cxl_bridge_ready``
   * - East, south half
     - ``cxl_link_ready``, ``cxl_s2m_valid``, ``cxl_s2m_flit``,
       ``cxl_s2m_ndr_crd``, ``cxl_s2m_drs_crd``
   * - South, west of the clock
     - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``, ``scan_clk``,
       ``rst_qtr_n``, ``rst_half_n``, ``rst_root_n``, ``div_sync``
   * - South, east of the clock
     - ``div_phase``, ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``,
       ``reg_ack``, ``reg_rdata``

The bits of a bus run from bit 0 to the top bit in list order. On the west
and east edges the pins of a list alternate between M4 and M6, and each
layer's pins are spread evenly over that layer's tracks in their half of the
edge. A neighbour that abuts the block must use the same lists, so that its
pins meet these.

Clocks
------

``clk_root`` (1.125 GHz) enters on M5 at the middle of the south edge. The
block makes ``clk_half`` and ``clk_qtr`` itself with two clock gates at the
centre of the die, behind the test clock multiplexer, so all three trees
start from one root buffer. The insertion delays below run from the
``clk_root`` pin to the clock pins of the registers and macros, with the 5%
derates of the constraints (the earliest at the early derate, the latest at
the late one), from run H12.

.. list-table:: Insertion delay from the ``clk_root`` pin, rising edges, run H12
   :header-rows: 1
   :widths: 22 26 26 26

   * - Clock
     - Slow corner (ps)
     - Fast corner (ps)
     - Limit at the slow corner
   * - ``clk_root``
     - 227.2 to 294.9
     - 151.9 to 198.5
     - 350 ps
   * - ``clk_half``
     - 224.2 to 274.3
     - 148.1 to 184.1
     - 420 ps
   * - ``clk_qtr``
     - 232.7 to 273.9
     - 156.6 to 183.5
     - 420 ps

The own clock check in run R17 measured 295 ps of insertion on ``clk_root``
over 9,113 sinks at the slow corner, within the 350 ps limit, and 274 ps and
274 ps on the divided clocks. The skew within each domain was 31, 14 and
5 ps, and between launch and capture clocks across ratios 34 ps (root to
half, 181,854 register pairs), 3 ps (root to quarter, 163 pairs) and 13 ps
(half to quarter, 3 pairs), all within 80 ps. The 77 spare flops have their
clocks tied and are no sinks. 72 of the root and half trees' branches run behind register
clock gates (*Specification*, section "Register clock gating"); their
registers are among the sinks above. The latest ``clk_root`` sink at the
slow corner in run H12 is the clock pin of the write-data macro
``u_wcomb.u_wdata2``, at 294.9 ps. The tree's buffers,
the root buffer and the test clock multiplexer are SLVT cells, and SLVT
cells are 3.1% of the 83,211 placed cells.

The timing views carry the tree as clock tree paths on ``clk_root``, which
the chiplet's tree balances against. At zero input slew they give 233.2 ps
(earliest) and 277.1 ps (latest) at the slow corner, and 154.8 ps and
187.6 ps at the fast corner, on the rising edge (run H12). Port budgets count
from the mean clock arrival at the port registers, so the neighbours'
budgets must be set against their own mean arrivals in the same way.
``scan_clk`` (100 MHz) is used in the shift and capture modes only.

Divider sync and divided-clock edges
------------------------------------

Both neighbours divide the same root locally, and all three divide in phase
because they align to one ``div_sync`` pulse from the chiplet. The pulse is
high for exactly one root cycle and reaches the bridge and both neighbours
at the same root edge. The bridge registers it at the pin. When it is
captured high at root edge s, the divider phase p(s+2) is 0, and both
divided clocks rise at the edges where the phase is 0 (``clk_qtr``) or 0
and 2 (``clk_half``). An agreeing pulse changes nothing. A disagreeing
pulse lengthens the divided periods to realign them, never shortens them,
and sets ``phase_slip`` in STATUS. A pulse held high for two cycles acts as
two pulses, of which the second disagrees. The rule in full is in
*Specification*, section "Divider phase".

``div_phase`` shows the phase at the boundary. During the root cycle after
edge k it holds p(k), so a root edge is a half edge of the block when
``div_phase`` captured at it reads 1 or 3, and a quarter edge when it reads
3. ``div_phase`` is timed on ``clk_root`` with a 420 ps output
budget, like the west outputs (*Interface*, section "Divider sync and
phase").

Budgets and margins
-------------------

The budgets are the external delays of *Interface*, section "Ports", at the
slow corner, counted from the mean clock arrival at the port registers. The
margins below are the worst slack of each group of ports in the functional
constraints as signed off, setup at the slow corner and hold at the fast
one, from run H12. Ports that feed nothing at 16 channels are left out.

.. list-table:: Port margins, run H12
   :header-rows: 1
   :widths: 30 12 16 20 22

   * - Ports
     - Clock
     - Budget
     - Setup margin (ps)
     - Hold margin (ps)
   * - West inputs, with ``ilk_tx_xoff``
     - root
     - 400 ps in
     - 198.2
     - 29.2
   * - West outputs, with ``ilk_rx_xoff``
     - root
     - 420 ps out
     - 141.5
     - 43.9
   * - East inputs
     - half
     - 850 ps in
     - 499.0
     - 34.7
   * - East outputs
     - half
     - 900 ps out
     - 564.6
     - 49.6
   * - ``div_sync``
     - root
     - 400 ps in
     - 222.7
     - 32.7
   * - ``div_phase``
     - root
     - 420 ps out
     - 289.0
     - 51.9
   * - Register port inputs
     - quarter
     - 1.6 ns in
     - 1719.0
     - 41.3
   * - Register port outputs
     - quarter
     - 1.6 ns out
     - 1695.9
     - 58.1

Inside the block, run R17 found +86.8 ps of setup slack at the worst mode
and corner (functional mode, slow corner) and +18.3 ps of hold slack in
every mode at the fast corner. The flow repairs hold to
22 ps, because sign-off reads some ends up to about 4 ps worse than the
flow. A top that times the block flat therefore has 18.3 ps of hold margin
inside it. A flat analysis that reads hold a few picoseconds worse than the
block's own still passes there, and only a difference beyond that margin
needs repair at the top. The top's flat run must confirm hold there.

Timing views
------------

The Liberty views (``cxb_slow.lib``, ``cxb_fast.lib``) are written at the
slow and fast corners, each in a session with one corner loaded, from the
routed database with its parasitics and a copy of the functional
constraints without ``set_driving_cell``. Their conventions:

* Every arc is related to the rising edge of ``clk_root``. The east ports
  and the register port belong to ``clk_half`` and ``clk_qtr``, whose rising
  edges are every second and every fourth root edge, so the top must time
  their paths with a setup multiplier of 2 and 4 root cycles, and hold at the
  launching edge, counted from the edges that ``div_phase`` marks.
* Setup and hold arcs include the block's 5% derates and no clock
  uncertainty, which the top adds itself.
* Clock-to-output arcs carry no derate. The top applies its own to them, as
  to any cell. Their load axis counts the block's own wire at the pin, given
  as the pin's capacitance, and the load outside.
* 1,719 ports with a budget have arcs in both views. 60 ports with a budget
  have none, because no timed path reaches them: the 11 reserved bits of the
  S2M flit header, the 16 upper bits of ``ilk_tx_xoff`` and of ``reg_wdata``,
  which have no channel or register behind them at 16 channels, the 16
  ``scan_out`` bits, which are 0 in the functional mode, and ``scan_clk``.

The hand-off check compares the views with the open timer on the routed
netlist and parasitics, at 49 sample ports (the first and last bit of each
bus on each edge) and both corners. The 144 setup and clock-to-output
figures agreed within 0.5 ps in run H12 (0.6 ps in H10 and 0.7 ps in H8
of release 2.0), and the hold times within 5.3 ps (6.2 ps in H10 and H8 of
release 2.0, 0.5 ps in H7 of release 1.3), at ``cxl_s2m_valid`` at the slow
corner, where the view asks for 168.6 ps and the open timer gives 163.3 ps
(124.7 and 122.4 ps at the fast corner). The path was not traced on release
2.0's layouts V1 and V2 or on release 2.1's layout. In run H4 of release
1.1 the view asked for 6.0 ps more hold on
``cxl_s2m_valid`` at the slow corner than the open timer. On layout L10 the same gap was traced to one AO32 delay on that path,
which the two timers compute differently, and on later layouts it was not
traced again. The view is the more cautious of the two there.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - File
     - Contents
   * - ``func``
     - ``cxb_func_slow.sdc``, ``cxb_func_fast.sdc``
     - ``clk_root`` at 888.889 ps, ``clk_half`` and ``clk_qtr`` generated at
       the clock gate outputs, ``test_mode`` and ``scan_en`` at 0, port
       delays by interface, resets bounded to one root period with no hold
       check, scan ports with the west budgets
   * - ``shift``
     - ``cxb_shift_slow.sdc``, ``cxb_shift_fast.sdc``
     - ``scan_clk`` at 10 ns on all three trees, ``test_mode`` and
       ``scan_en`` at 1, every port at 4.0 ns each way on ``scan_clk``
   * - ``capture``
     - ``cxb_capture_slow.sdc``, ``cxb_capture_fast.sdc``
     - as ``shift``, with ``scan_en`` at 0

The files are in ps and fF, use 27 ps setup and 8 ps hold uncertainty and
5% derates (10% on the SRAMs), and model every input as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded by 4 fF.

Each port budget counts from the mean clock arrival at the registers of its
clock. The project's constraints in ``constraints/`` find that point, once
the tree is built, through a procedure of the sign-off command, which names
the register whose clock arrival lies nearest the mean as the budget's
``-reference_pin``. ``make handoff`` runs that procedure on the final
netlist and parasitics, in one timing session for each mode and corner with
that corner alone loaded, as sign-off does, and writes each register it
chooses into a copy of the mode's constraints as a plain ``-clock`` and
``-reference_pin`` pair, with the clocks propagated. The hand-off SDCs
therefore read alone in any SDC timer and source no other file. They are
valid for this layout only, and the two corners can choose different
registers, so there is one file for each mode and corner. The hand-off check
reads each one alone with the routed netlist and SPEF and requires the worst
setup and hold slack of every port group (edge, direction and clock) to
equal that of the signed-off constraints within 1 ps.

Reset sequence
--------------

The three resets are asynchronous and active low, one for each domain. At
power-up the chiplet must use the following order:

#. Start ``clk_root`` with all three resets asserted. ``rst_root_n`` and
   ``rst_half_n`` must be asserted together, because the read-tag state in
   the root domain is cleared only while both domains are in reset.
#. Pulse ``div_sync`` for one root cycle, to the bridge and both neighbours
   together. The divider has no defined phase before this pulse.
#. Keep every reset asserted for at least eight quarter cycles after the
   pulse, so that each synchronizer sees its divided clock running.
   ``phase_slip`` is held at 0 while the quarter reset is asserted, so the
   first alignment is not reported.
#. Release the resets in any order. The east link layer is reset with
   ``rst_half_n`` and released with it or later.

Each reset may later be asserted alone, for at least four cycles of its
domain's clock, and *Interface*, section "Resets" states what each does.
The east link layer's reset must then last at least as long as
``rst_half_n``, so that the link layer lowers ``cxl_link_ready`` while
``rst_half_n`` is still asserted. A further ``div_sync`` pulse that agrees with the
phase changes nothing.

From release 2.0 the bridge tolerates every ``div_sync`` pulse that
*Interface* allows, including a disagreeing pulse while traffic runs with a
root reset inside the half cycle that it lengthens. The reset
sequence above stays as it is, and the chiplet still pulses ``div_sync``
while the divided domains are in reset.

Releases 1.2 and 1.3 have a fault that this sequence avoids. When a
disagreeing ``div_sync`` pulse lengthens a half cycle while traffic runs and
``rst_root_n`` is asserted and released inside that half cycle, the packer
can still issue a read or a write that the root reset should have dropped. A
dropped read then sends a line west and leaves its channel unable to finish
its next read, and a dropped write can carry another line's data to its
address. A disagreeing pulse during write traffic can also give a MemWr
line wrong data on those releases without any reset, because the packer's
bank reads for the next half cycle land early in the lengthened half cycle
and overwrite data that the packer still holds. With those releases the
chiplet must therefore pulse ``div_sync`` only while the divided domains
are in reset (*Runs*, "Root reset in a lengthened half cycle").

Revisions and the credit overflow bit
-------------------------------------

Release 1.3 is a metal-only change of release 1.2: cells, fill, pins, pin
order and outline are those of release 1.2, and only wires and vias on M1
to M7 differ. Release 2.0 is a new base from its RTL, with the change of
release 1.3 built in and both faults of "Reset sequence" fixed. Release
2.1 is a new layout from the RTL of release 2.0 with three faults mended: a
read line that could leave west before its own DRS after a root and then a
half reset, writes held by any outstanding write of their channel with the
same address hash, and address loads that waited for a pointer walking the
channels (*Runs*, "Release 2.1"). Software tells the releases apart by the
ID register, 0xCB04_00NN on release 2.1 (*Interface*, section "Register
port").

Release 1.3 adds STATUS bit 4, ``credit_overflow``. It is set when the link
layer returns more Req or RwD credits than the bridge's 8-bit counters can
hold (more than 255 of a class at the bridge), and is cleared by writing 1
to it and by ``rst_half_n``. The counters still wrap, so a set bit means
that the link layer broke the rule in *Interface*, section "Credits and
ready", and that the bridge's credit count is wrong until the next half
reset. The link layer must keep the rule on every release, since release
1.2 reads bit 4 as 0. The half edge at which each return and each message
is counted is given in *Interface*, section "Credits and ready".

Ready levels and the link layer's drain rule
--------------------------------------------

The bridge and the link layer may leave reset in different cycles, so each
shows a ready level and grants its credits only after it has seen the
other's:

* ``cxl_bridge_ready`` is 1 from the first half cycle after the half domain
  leaves reset, and 0 during its reset.
* ``cxl_link_ready`` is registered at the pin. While the registered value is
  0 the bridge ignores S2M flits and M2S credit returns, sends no flit and
  returns no credit.
* The link layer grants M2S credits and sends S2M flits only after it has
  sampled ``cxl_bridge_ready`` at 1, and raises ``cxl_link_ready`` at least
  one half cycle before its first credit return or flit.
* Before it raises ``cxl_link_ready`` after a reset, the link layer must
  have drained or cancelled every transaction from before the reset and
  discarded their responses. The bridge cannot check this, because a late
  response may name a buffer or tag that is outstanding again.
* The link layer lowers ``cxl_link_ready`` only while ``rst_half_n`` is
  asserted, because the bridge cannot withdraw a header once chosen.

The handshake in full is in *Interface*, section "Credits and ready".

Other rules for the neighbours
------------------------------

* The west neighbour uses channels 0 to 15, sends one burst at a time on
  RX, keeps the XOFF rule of *Interface*, section "RX flow control", and
  treats a TX line cut off by a root reset as a burst without EOP (section
  "Resets").
* The link layer keeps the S2M rules of section "East flits", including the
  bound on open DRS lines, and answers only outstanding tags.
* For the stated throughput, the west neighbour offers 256-byte bursts
  round robin over the channels at one every ten root cycles, the memory
  round trip stays within 300 root cycles (section "RX flow control"),
  credits are returned without limiting the rate, and no write names a
  line that an outstanding write of its channel still holds.
* The register requester keeps the handshake of section "Register port".

Test mode and scan
------------------

With ``test_mode`` at 1 the test clock multiplexer selects ``scan_clk``,
and ``test_mode`` opens the test enable of both divider gates, so
``scan_clk`` drives all three trees. A pattern is loaded and unloaded with
``scan_en`` at 1 (the shift mode) and captured with ``scan_en`` at 0 (the
capture mode), as described in *Specification*, section "Scan test", which
also gives the state of the dividers, clock gates, resets and SRAMs in each
step. Both modes are signed off with the following tester timing.

.. list-table:: Tester timing
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - ``scan_clk``
     - 100 MHz (10 ns), rising edges only
   * - Inputs, every port but the clocks and test controls
     - change only from a rising edge to 4.0 ns after it
   * - Outputs
     - valid from 4.0 ns before a rising edge until that edge
   * - ``test_mode``, ``scan_en``
     - static in each step, changed only while ``scan_clk`` is low and at
       least 5 ns before the next rising edge
   * - Entry to test mode
     - with ``clk_root`` stopped low, ``scan_clk`` low and every reset
       asserted, since the clock multiplexer has a static select

The delays count from the mean clock arrival at the registers, as the
functional budgets do. ``scan_en`` and ``test_mode`` are held by case
analysis and not timed. In the capture step every ``scan_out`` bit is 0,
because each chain end passes an AND with ``scan_en``, and the same holds in
the functional mode.

The block has 16 scan chains, stitched by location after the first global
placement, with the flops behind one clock source taken together in
windows of 10 um. Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Each flop
passes its inverted output to the next, so the chain inverts at every
stage, and the pattern tool takes the order from the netlist. In run R17 the
own scan check shifted every chain through, with 830 or 831 flops each,
13,294 flops in all, and the capture check loaded 64 patterns through the
chains, gave one capture edge and found every unloaded bit equal to the
RTL's next state.
The 77 spare flops are in no chain. Nor were release 1.3's 70, the five
that it uses included, so on release 1.3 scan patterns do not cover the
credit overflow logic. In release 2.0 that logic is ordinary RTL, and its
flops are
stitched into the chains with the others.

Power and IR drop
-----------------

Two power runs were made at the typical corner on the routed netlist with
its parasitics. The power check of the whole run R17 took its activity from
the testbench's workload run on the routed netlist at the signed-off period.
Run H12 is vectorless, because the testbench writes no activity file. It
sets 0.1 toggles per clock cycle on every data input, holds the test
controls and resets still, and lets the timer carry that through the logic,
so every SRAM clock runs at the full root rate. The SRAM macros have
abstract views and typical Liberty only, so their power and the drop that
rests on it are estimates.

.. list-table:: SRAM power at the typical corner
   :header-rows: 1
   :widths: 22 28 12 13 13 12

   * - Macro
     - Instances
     - Stated for IR, each
     - Liberty, R5 of release 1.1
     - Liberty, H4 of release 1.1
     - Stated and R5, all of the kind
   * - ``fakeram_256x128``
     - ``u_wcomb.u_wdata0`` to ``u_wdata3``
     - 4 mW
     - 3.19 to 3.30 mW
     - 3.16 mW
     - 29.0 mW
   * - ``fakeram7_64x256``
     - ``u_rob.u_line0a`` to ``u_line1b``
     - 3 mW
     - 3.24 to 3.26 mW
     - 3.16 mW
     - 25.0 mW
   * - ``fakeram_256x64``
     - ``u_wcomb.u_addr``
     - 2 mW
     - 3.20 mW
     - 3.17 mW
     - 5.2 mW

The Liberty power of a macro is almost all its clock, 1.345 pJ at each edge,
which is why the two runs agree. For the drop analysis the stated figure of
each macro is added to its Liberty power, so the block took 80.6 mW in run
R17, of which 59.3 mW in the nine macros with their stated figures
included.
Release 1.0.1 took 86.7 mW on the workload run of the releases before 2.1,
on which release 2.0 took 78.3 mW; the register clock gates
took the cells from 27.6 to 19.0 mW (*Runs*, "Power recovery"). Run H12
gives 51.9 mW for the Liberty part of the block, of which the nine macros
take 28.4 mW.

.. list-table:: Static drop, run R17
   :header-rows: 1
   :widths: 30 20 25 25

   * - Rail
     - Drop
     - Share of the supply
     - Worst place
   * - ``VDD``
     - 5.25 mV
     - 0.75%
     - address macro ``u_wcomb.u_addr`` at 143.3, 232.3 um
   * - ``VSS``
     - 5.34 mV
     - 0.76%
     - address macro ``u_wcomb.u_addr`` at 143.3, 231.9 um

The drop was computed with ideal sources on the block's eight M9 pin
straps of each rail, so it is the block's own share. The chip's limit of 3%
is shared out between the levels, because their drops add. The block uses
0.76% of it on ``VSS`` and 0.75% on ``VDD``, which leaves 2.24% (15.7 mV at the typical 0.70 V)
for the chiplet's grid down to the block's M8 and M9 pins.

Hand-off views
--------------

``make handoff`` builds the views from the final layout into
``build/handoff/`` and then reads them back. They are build outputs and are
not kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 18 36 46

   * - View
     - File in ``build/handoff/``
     - Notes
   * - GDS
     - ``cxb.gds``
     - The flow's final layout with the cell layouts merged. The kit has no
       layout of its SRAM macros, so their cells are empty and must be
       replaced by the memory layouts
   * - LEF
     - ``cxb.lef``
     - Size, signal pins on their layers and places, M1 to M7 blocked, supply
       pins on M8 and M9
   * - Liberty
     - ``cxb_slow.lib``, ``cxb_fast.lib``
     - One timing view a corner, each written alone
   * - Netlists
     - ``cxb.v``, ``cxb_lvs.v``
     - The routed netlist for simulation, and the same with supplies and
       physical cells for LVS at the top
   * - SPEF
     - ``cxb.spef``
     - Parasitics of the final layout. The kit has one set of extraction
       rules, so there is one SPEF for both corners
   * - SDC
     - ``cxb_func_slow.sdc``, ``cxb_func_fast.sdc``, ``cxb_shift_slow.sdc``,
       ``cxb_shift_fast.sdc``, ``cxb_capture_slow.sdc``,
       ``cxb_capture_fast.sdc``
     - The constraints of every mode as signed off, standalone, one file for
       each corner
   * - Pin orders
     - ``pins_west.txt``, ``pins_east.txt``, ``pins_south.txt``
     - The lists described under "Block outline and pins"
   * - Reports
     - ``cxb_timing_slow.rpt``, ``cxb_timing_fast.rpt``,
       ``cxb_power.rpt``, ``cxb_sram_power.txt``
     - Insertion delay and port margins at each corner, power, and each SRAM
       against its stated figure

The check fails unless the abstract's pins, the netlist's ports, the GDS pin
labels and the pin order files name the same pins on the same edges in the
same order, every budgeted port with a timed path has arcs in both timing
views, and the views' setup and clock-to-output figures at the sample ports
agree with the open timer within 3 ps, and every standalone SDC gives the
port groups the slacks of the signed-off constraints within 1 ps. A view
that is missing or a timing
run that fails is a failure. It was seen to fail on a timing view with one
setup value moved by 10 ps and one port's setup arcs removed, on an abstract
with two pins exchanged, and on a missing view.

Open items
----------

The only open row of the sign-off is the run divsync of the final netlist
in the sign-off simulation, which is kept pending as a fault of that
simulation. In the test-mode phase that simulation takes ``reg_req`` one
``scan_clk`` edge late, although the gate on that path is a plain
assignment from the port in its netlist. The same row stands open for
release 1.2's and 1.3's netlists, for release 2.0's in runs R13 and R15,
and for release 2.1's in run R17.
``make gatesim-final`` runs divsync, ``latency``, ``reset_slip`` and
``reset_slip_burst`` on the routed netlist in the four-state simulator with
the kit's cell models, and all passed in run R17 (and in R13 and R15 of
release 2.0). ``make equiv-final``
proves the routed netlist equal to the RTL (*Runs*, "Closure to sign-off",
section "Gate-level run of divsync"). The SRAM macros have no
layout in the kit and typical Liberty only.

The fault of "Reset sequence" (a root reset inside a half cycle that a
disagreeing ``div_sync`` pulse lengthens) is open in releases 1.2 and 1.3.
The testbench runs ``reset_slip`` and ``reset_slip_write`` fail on both,
and their controls without the pulse pass. The write-data fault of a
disagreeing pulse in mid-traffic, also in "Reset sequence", fails the
full-rate and paired writes of ``reset_slip_burst``. All three runs pass on
the RTL of releases 2.0 and 2.1. ``reset_slip`` and ``reset_slip_burst``
are in the default and sign-off lists, and ``reset_slip`` holds the write
cases that ``reset_slip_write`` runs alone (*Runs*, "Root reset in a
lengthened half cycle").
