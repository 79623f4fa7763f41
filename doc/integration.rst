Integration notes
=================

The ``cxb`` block is one Interlaken-to-CXL.mem bridge of the packet-buffer
chiplet, and the chiplet places four copies of it. Each copy abuts the
Interlaken protocol layer on its west edge and the CXL link layer on its
east edge, and takes its clock, resets, divider sync, scan and register
port on its south edge. It is one flat level with nine SRAM macros, built
with 16 channels. These notes give what chip integration needs around the
block. The behaviour at
the ports is specified in *Interface* and the design in *Specification*.

Pins
----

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
       ``clk_root`` at the middle, ``div_phase`` and the register port east
       of it, all within 40 um of the middle

The west and east orders are written by the team and kept in
``flow/pins_west.txt`` and ``flow/pins_east.txt``, which
``flow/pin_order.py`` generates. Each file lists one port bit a line from the
north end of the edge to the south end, and a line holding ``--`` divides the
north half from the south half. The ports appear in the order below.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Group
     - Ports, north to south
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

The bits of a bus run from bit 0 at the north end to the top bit at the
south end. The pins of a list alternate between M4 and M6 in list order,
and each layer's pins are spread evenly over that layer's tracks in their
half of the edge. A neighbour that abuts the block must use the same lists,
so that its pins meet these.

Clocks and divider sync
-----------------------

``clk_root`` (1.125 GHz) enters at the middle of the south edge. The block
makes ``clk_half`` and ``clk_qtr`` itself, and both neighbours divide the
same root locally. All three align to one ``div_sync`` pulse from the
chiplet, so the half-rate east ports and the quarter-rate register port are
in phase on both sides of each boundary. The chiplet must deliver the pulse
so that the bridge and its neighbours capture it at the same root edge. The
bridge shows its divider phase on ``div_phase``, from which the chiplet or a
neighbour can check the alignment. A disagreeing pulse realigns the bridge
by lengthening the divided periods and sets ``phase_slip`` in STATUS. The
exact edges are in *Specification*, section "Divider phase", and the port
relation in *Interface*, section "Divider sync and phase".

The clock tree has at most 350 ps of insertion delay on ``clk_root`` and
420 ps on the divided clocks, counted from the ``clk_root`` pin. Port
budgets count from the mean clock arrival at the port registers, so the
neighbours' budgets must be set against their own mean arrivals in the same
way. ``scan_clk`` (100 MHz) is used in the shift mode only.

Constraints by mode
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Mode
     - File
     - Contents
   * - ``func``
     - ``constraints/cxb_func.sdc``
     - ``clk_root`` at 888.889 ps, ``clk_half`` and ``clk_qtr`` generated at
       the clock gate outputs, ``test_mode`` and ``scan_en`` at 0, port
       delays by interface, resets bounded to one root period with no hold
       check, scan ports not timed
   * - ``shift``
     - ``constraints/cxb_shift.sdc``
     - ``scan_clk`` at 10 ns on all three trees, ``test_mode`` and
       ``scan_en`` at 1, every port at 4.0 ns each way on ``scan_clk``

Both files are in ps and fF, use 27 ps setup and 8 ps hold uncertainty and
5% derates (10% on the SRAMs), and model every input as driven by a
``BUFx4_ASAP7_75t_R`` and every output as loaded by 4 fF. The port budgets
are listed in *Interface*, section "Ports".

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

Each reset may later be asserted alone, and *Interface*, section "Resets"
states what each does. A further ``div_sync`` pulse that agrees with the
phase changes nothing.

Rules for the neighbours
------------------------

The bridge relies on its neighbours to keep the following rules, each stated
in full in *Interface*:

* The west neighbour uses channels 0 to 15, sends one burst at a time on
  RX, keeps the XOFF rule of section "RX flow control", and treats a TX line
  cut off by a root reset as a burst without EOP (section "Resets").
* The link layer raises ``cxl_link_ready`` only after it has drained or
  cancelled every transaction from before its reset and discarded their
  responses. It grants M2S credits and sends S2M flits only after it has
  sampled ``cxl_bridge_ready`` at 1, and lowers ``cxl_link_ready`` only
  during ``rst_half_n`` (section "Credits and ready").
* The link layer keeps the S2M rules of section "East flits", including the
  bound on open DRS lines, and answers only outstanding tags.
* For the stated throughput, the memory round trip stays within 300 root
  cycles (section "RX flow control"), credits are returned without limiting
  the rate, and reads are spread over at least two channels, because egress
  releases one line every four root cycles for each channel.
* The register requester keeps the handshake of section "Register port".

SRAM power
----------

The block holds nine SRAM macros, all clocked by the root clock. The figures
below are the stated estimates used for IR drop. Sign-off adds each macro's
own Liberty power to them, about 3.16 mW a macro with its clock running
every root cycle, so the grid is sized for 58.4 mW of SRAM power in all
(*Specification*, section "Power grid and IR drop").

.. list-table::
   :header-rows: 1
   :widths: 30 30 12 28

   * - Macro
     - Instances
     - Stated
     - Role
   * - ``fakeram_256x128``
     - ``u_wcomb/u_wdata0`` to ``u_wdata3``
     - 4 mW
     - write data
   * - ``fakeram7_64x256``
     - ``u_rob/u_line0a`` to ``u_line1b``
     - 3 mW
     - read lines
   * - ``fakeram_256x64``
     - ``u_wcomb/u_addr``
     - 2 mW
     - buffer address

The block's own static drop is held to 3% of the supply (21 mV at the
typical corner). The drop in the chiplet's grid above the block's M9 supply
pins adds to it and belongs to the chiplet's budget.

Hand-off views
--------------

``make handoff`` builds the views from the routed database and collects them
in ``build/handoff/``. They are build outputs and are not kept in the
repository.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - View
     - File in ``build/handoff/``
     - Notes
   * - GDS
     - ``cxb.gds``
     - Routed block with the macro layouts merged
   * - LEF
     - ``cxb.lef``
     - Abstract with pins, obstructions and the M9 supply pins
   * - Liberty
     - ``cxb_slow.lib``, ``cxb_fast.lib``, ``cxb_typical.lib``
     - One timing view a corner, each written alone from constraints without
       the driving cells
   * - Netlist
     - ``cxb.v``
     - Final routed netlist with scan
   * - SPEF
     - ``cxb.spef``
     - Extracted parasitics (ASAP7 has one set of extraction rules)
   * - SDC
     - ``cxb_func.sdc``, ``cxb_shift.sdc``
     - The constraints of both modes
   * - Pin orders
     - ``pins_west.txt``, ``pins_east.txt``
     - The lists described under "Pins"

Estimates and measured figures
------------------------------

The following are estimates and are marked so wherever they appear:

* The outline, until it is fixed at RTL freeze. The plan derived about 150
  by 225 um from 48,000 cells, and run trial-16 gave a core of 164.5 by
  246.8 um.
* The SRAM power figures, and the IR drop that rests on them, because the
  macros have abstract views and typical Liberty only.
* SRAM timing, which rests on typical views with a 10% derate.
* The memory round trip bound of 300 root cycles, which is derived and not
  measured.

The block is larger than the plan's estimate of about 48,000 placed cells.
It was not cut or padded to meet it. The runs are recorded in *Runs*, and
the testbench figures come from commit 8c109ce.

.. list-table:: Figures that come from runs
   :header-rows: 1
   :widths: 40 22 22 16

   * - Figure
     - Target
     - Measured
     - Run
   * - Core size
     - 1.5 x as tall as wide
     - 164.5 x 246.8 um
     - trial-16
   * - Placed cells
     - about 48,000 (estimate)
     - 74,897
     - trial-16
   * - Setup and hold slack, both modes
     - at least 0
     - pending
     - sign-off run
   * - Static IR drop on each rail
     - at most 3%
     - pending
     - sign-off run
   * - Write throughput
     - at least 28.8 GB/s
     - 31.49 GB/s
     - ``workload``
   * - Read throughput
     - at least 28.8 GB/s
     - 28.80 GB/s
     - ``workload``
   * - Write latency
     - at most 14 root cycles
     - 9
     - ``latency``
   * - Read latency
     - at most 12 root cycles
     - 9
     - ``latency``

The trial-16 figures are from synthesis and global placement without the
clock tree, routing or hold repair, so they will change in the full layout
run.
