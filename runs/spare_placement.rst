Spare placement
===============

Release 1.2 placed its 70 spare groups after global placement, before the
cells were legalized, and it lost four clock and drop figures of release
1.1 to them (*Release 1.2*, "Not held or left open"). This record covers the
new placement of the groups after the clock tree, the twin layout without
spares that measures their cost, a VSS strap along the north edge of the
core, and the SRAM clock lines that followed. Every layout was built from
main's RTL (commit f798db5) in one build folder, with the flow's 8 threads.

Before
------

Layout B0 is main's flow rebuilt with ``make layout``. Its DEF, clock
figures and drop equal those of release 1.2's layout I4. It took 6 min
37 s: synthesis 28 s, floorplan 26 s, placement 76 s, clock tree 56 s,
global routing 49 s, detailed routing 30 s, the three ECO passes 78 s,
fill 5 s, final report 18 s and the GDS 31 s.

.. code-block:: text

   check-clocks: clk_root insertion 292 ps over 8645 sinks (limit 350, spef) PASS
   check-clocks: clk_root skew 32 ps (limit 80) PASS
   check-clocks: clk_root<->clk_half launch-capture skew 40 ps over 175020 register pairs
       (limit 80, worst enable_path to u_wcomb.g_line[13].u_wr_gate.u_cell/CLK) PASS
   check-clocks: clk_root<->clk_qtr launch-capture skew 21 ps over 147 register pairs
       (limit 80, worst u_ingress.cnt_drop_cmd[8]$_SDFFE_PP0P_/CLK to u_regs.drop_cmd_q[8]$_DFF_P_/CLK) PASS

   drop/VDD 1.0903 % (at most 3), 7.63 mV at u_ingress.alloc_addr[40]$_DFF_P_ (82.593, 247.59)
   drop/VSS 1.2961 % (at most 3), 9.07 mV at u_ingress.alloc_addr[45]$_DFF_P_ (82.593, 247.86)

The tree of B0 was built around the fixed groups. The new floorplan check
with ``--spares`` fails on B0's final DEF with ``111 spare cells within
2.0 um of a clock cell, first spare_09_and2 1.78 um from
clkbuf_leaf_19__014423_`` (it also fails the share there, because a final
DEF holds fill and decap cells; the check reads the DEF after global
routing). 8 of the 70 groups abut
a clock cell (a tree buffer or a clock gate) on their own or a neighbouring
row, and two more stand within 2 um of one. Group 32 stands 0.8 um from
the leaf buffer ``clkbuf_leaf_91__014423_``, group 43 1.0 um from the
register clock gate ``clockgate$_3``. The worst drop of both rails lies on
the top row of the bank gap between the second and third write-data
macros, beside the wdata2 keep-out (figure below, sign-off's drop group
``--only ir``, 22 minutes).

.. image:: ../doc/drop_release_1.2.png

Spares after the tree
---------------------

The groups are now added at the start of global routing, in free row
space that keeps 2 um along the row from every clock cell (*Specification*,
section "Spare cells"). In free space a group abuts in one row, and among
placed cells it fills the gaps of up to five rows. On S1, the first layout
with the new placement, no spare cell comes nearer than 2.05 um to a clock
cell, every point of the core lies within 24.3 um of a group, and the
widest group spreads over 6.9 um. ``make bare-layout`` then built its twin
from S1's clock tree database. The two differ by 0.9 ps at most:

.. list-table:: S1 against its twin (ps, slow corner, each layout's SPEF)
   :header-rows: 1

   * - Figure
     - Release 1.2 (B0)
     - S1, with spares
     - S1 twin, without
   * - Insertion root, half, quarter
     - 292.4, 282.0, 267.0
     - 300.3, 278.3, 270.2
     - 300.3, 277.6, 270.7
   * - Skew root, half, quarter
     - 32.5, 30.9, 6.2
     - 36.7, 15.2, 5.8
     - 36.9, 14.6, 5.8
   * - Cross-ratio skew root-half, root-quarter
     - 40.0, 20.9
     - 28.4, 14.7
     - 28.9, 13.8

``flow/spare_cost.py`` failed, as it must, when B0 stood in for the layout
with spares against S1's twin (root-half skew +11.1 ps, half skew
+16.3 ps), and when a clock log was missing.

The tree of S1 is not that of B0, because its placement no longer has the
groups in it. Its root insertion came out at 300 ps, from the address
macro, whose clock buffer was a copy of the nearest register leaf 78 um
away. The write-data macros 2 and 3 arrived at 287 and 290 ps on the same
leaf's net, against 283 ps for the latest register.

North VSS strap
---------------

The M8 pairs start with VSS, so the top VSS strap lay 10 um below the north
edge, and the top rows of the channels between the write-data macros were
fed through that length of M7. One more VSS strap on M8 runs along the
edge (*Specification*, section "Power grid and IR drop"). Layout G1 has the
strap, with the SRAM clock copies placed halfway between their feeding
buffer and the pin (a step that was later replaced). Its drop:

.. code-block:: text

   drop/VDD 1.7171 % (at most 3), 12 mV at clkbuf_4_4__f__014423_ (127.656, 109.89)
   drop/VSS 1.0481 % (at most 3), 7.34 mV at u_ingress.rx_data_q[3]$_DFF_P_ (68.229, 249.48)

.. image:: ../doc/drop_north_strap.png

The VSS peak fell from 9.07 to 7.34 mV and the top rows of the channels
are now no worse than the rest of the core. VDD, whose grid did not
change, rose from 7.63 to 12.0 mV at one point: a tree buffer of G1's
tree that stands on the first site of a row cut by the east keep-out of
read-line macro ``u_line0b``. The rows there start 0.2 um east of the
keep-out, the nearest VDD strap on M5 that crosses them is 5 um further,
and the rail carries the buffer's current over that distance. The tree
changed with the placement, which moved as a whole between S1 and G1, so
the point is not a property of the strap.

SRAM clock lines
----------------

The root insertion was set by the macros' clock pins, which stand on the
north edge of the core, far from the tree's upper levels. Each pin is now
driven along a line of buffers, one every 40 um at most, from the root
tree net whose estimated arrival comes nearest the median of the root
registers (*Specification*, section "Constraints and flow"). G3 and G5 are
that flow, rebuilt once with the same result: root insertion 290 ps, skew
35 ps, half 276 and 27 ps, quarter 268 and 5 ps, cross-ratio skew 37 and
16 ps. A stage cost of 22 ps in place of 15 ps (G4) chose longer lines,
which came out early (the address macro at 230 ps, a root skew of 56 ps),
and was dropped.

Against its twin, G5 cost 3.5 ps of root insertion, over the 3 ps limit,
on the line of write-data macro 3 (290.0 against 286.5 ps). Every macro
arrived 0.5 to 3.5 ps later with spares, while the registers did not
move. G6 draws the lines at double spacing and was within 1.3 ps of its
twin on every figure but the root-quarter crossing (+4.3 ps): the leaf
``clkbuf_leaf_40__014423_`` that clocks ``u_ingress.cnt_drop_cmd`` came out
3.5 ps later, through a tree net that also feeds two SRAM lines. G7 keeps
the groups off the box between the two pins of every single-sink clock
net. Its first build stopped in the global routing stage on the floorplan
check (a point of the core 25.0 um from a group), with the box widened by
the 2 um margin; without the margin the groups reach every point within
24.0 um.

G7 against its twin (the twin of G6, built from the same clock tree
database), ``flow/spare_cost.py`` on the clock check's logs of both and on
the drop reports of G1 and its twin:

.. code-block:: text

   spare cost: clk_root insertion         289.50 ps with spares,   287.70 ps without, +1.80 (at most +3.0) PASS
   spare cost: clk_root skew               36.00 ps with spares,    33.10 ps without, +2.90 (at most +3.0) PASS
   spare cost: clk_half insertion         274.60 ps with spares,   275.10 ps without, -0.50 (at most +3.0) PASS
   spare cost: clk_half skew               27.20 ps with spares,    26.70 ps without, +0.50 (at most +3.0) PASS
   spare cost: clk_qtr insertion          266.30 ps with spares,   268.90 ps without, -2.60 (at most +3.0) PASS
   spare cost: clk_qtr skew                 5.00 ps with spares,     5.10 ps without, -0.10 (at most +3.0) PASS
   spare cost: clk_root<->clk_half skew    35.70 ps with spares,    34.70 ps without, +1.00 (at most +3.0) PASS
   spare cost: clk_root<->clk_qtr skew     13.30 ps with spares,    12.10 ps without, +1.20 (at most +3.0) PASS
   spare cost: VDD drop                     1.72 % with spares,     1.71 % without, +0.01 (at most +0.05) PASS
   spare cost: VSS drop                     1.05 % with spares,     1.05 % without, -0.00 (at most +0.05) PASS

The drop lines are G1's (1.7171% and 1.0481%) against its twin's (1.7066%
and 1.0509%). The twins of G1 and G7 were built from different clock tree
databases, since the SRAM clock step changed in between, and G7's twin has
no drop run. G7 itself read:

.. code-block:: text

   drop/VDD 1.8864 % (at most 3), 13.2 mV at clkbuf_4_4__f__014423_ (127.656, 109.89)
   drop/VSS 1.1017 % (at most 3), 7.71 mV at clkbuf_4_4__f__014423_ (127.656, 109.62)

Results
-------

.. list-table:: Release 1.2 rebuilt (B0) and G7
   :header-rows: 1

   * - Figure
     - Target
     - B0
     - G7
   * - Insertion root, half, quarter (ps)
     - 292, 282, 267 or less
     - 292.4, 282.0, 267.0
     - 289.5, 274.6, 266.3
   * - Skew root, half, quarter (ps)
     - 32, 31, 6 or less
     - 32.5, 30.9, 6.2
     - 36.0, 27.2, 5.0
   * - Cross-ratio skew root-half, root-quarter (ps)
     - 40, 21 or less
     - 40.0, 20.9
     - 35.7, 13.3
   * - Drop VDD, VSS
     - 1.09%, 1.30% or less
     - 1.09%, 1.30%
     - 1.89%, 1.10%
   * - Spare groups within 2 um of a clock cell
     -
     - 10 of 70
     - 0 of 70
   * - Farthest point of the core from a group
     - 25 um
     - 24.5 um
     - 24.0 um

Setup and hold from ``signoff run signoff/cxb.toml --only
slack,electrical`` (all 54 slack and 19 electrical items passed in each):

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, slow corner
     - Hold, fast corner
   * - Release 1.2
     - +118.2 ps
     - +18.1 ps
   * - G1
     - +87.9 ps
     - +18.5 ps
   * - G5
     - +97.5 ps
     - +17.3 ps
   * - G7
     - +94.9 ps
     - +15.9 ps (shift and capture, ``reg_addr[2]`` to ``u_regs.addr_q[2]``); +19.8 ps functional

The worst setup paths of G1 and G5 are the packer's candidate paths from
``u_wcomb.next_wr_hot`` to ``u_packer.wr_cand_q`` and ``wr_next_q``, as on
releases 1.1 and 1.2. On G1 the launching register is clocked at 266 ps
and the capturing one at 225 ps, so 42 ps of the half period go to the
clocks, and the data path takes 711 ps through 14 cells.

Open
----

- Root skew is 36 ps on G7 against 32 ps on release 1.2. The latest root
  sink is the clock pin of write-data macro 3 (290 ps on G5), at the end
  of a three-stage line, and the earliest is a register at about 254 ps.
- VDD drop on G7 is 1.89% against 1.09% (G1: 1.72%), and both rails peak
  at one tree buffer, ``clkbuf_4_4__f__014423_``, on the first site of a
  row beside the east keep-out of ``u_line0b``, 5 um from the nearest M5
  strap that crosses its row. On G7 it also feeds two SRAM clock lines. The grid's rows beside the
  macro keep-outs need a strap at their ends, or the clock cells a keep-out
  from those row ends. Neither was tried.
- Setup is +94.9 ps on G7, above the +67.1 ps floor and short of release
  1.2's +118.2 ps. Hold keeps +15.9 ps in the shift and capture modes, at
  the register port, 0.9 ps over the +15 ps that the block keeps.
- The spare cost on G7 passes with 0.1 ps to spare on root skew. Routing
  alone moves single clock figures by 1 to 3 ps between two layouts that
  differ only in the spares, so the limit is close to the noise of one
  run.

Not run
-------

G7 has no sign-off run beyond the slack, electrical and drop groups; routing DRC,
LVS, antennas, power and the bench on the netlists were not run on any of
these layouts. ``make spare-cost`` was not run as one target: its steps
(the clock check on both layouts, the drop group on both, and
``flow/spare_cost.py``) were run one by one on the layouts named above. The
metal-change steps (``flow/eco_hold.py``, ``flow/eco_route.tcl``,
``flow/eco_finish.tcl``) were not run on the new spare placement.
