Spare cells (SP1)
=================

Layout SP1 is the first with spare cells for a metal-only change. It was
built with ``make layout`` from commit 396512f, on the frozen RTL and
outline of release 1.1, with the Makefile's 8 threads. The flow places 70
groups of 16 cells after global placement (*Specification*, section
"Spare cells"):

.. code-block:: text

   spare cells: 70 groups (54 on a 7 x 10 grid, 16 along the macros), 1120 cells, 116.3 um2,
       1.07% of 10852.7 um2 of cells; every sampled point of the core within 23.6 um of a group

Two faults were met on the way. The placement gate stopped on the spare
flops, whose clocks are tied low:

.. code-block:: text

   place check: check_setup: Warning: There are 70 unclocked register/latch pins.

The gate now accepts an unclocked register pin only when it belongs to a
spare flop, and fails on any other. The first sign-off run then could not
read the netlist, because each group's tie net had the name of its tie
cell:

.. code-block:: text

   ERROR: Cannot add cell `\spare_00_tie_low' because a signal with the
   same name was already created

The tie nets are now named ``spare_NN_zero``.

Sign-off
--------

``signoff run signoff/cxb.toml --only
design,rtl,structure,equiv,placement,power,ir`` passed all seven checks
(SIGNOFF PARTIAL), and a second run with ``--only
constrained,slack,clocks,electrical`` passed all four, with no unclocked
register (the spare flops' clocks are tied) and 56,534 timed endpoints, as
on P9. ``--early`` on the placed DEF passed too. The structure check finds
nothing on the spares, so they need no ``[[allow]]`` row. A row for them
was tried (``constant_output``, ``spare_*``) and failed the check:

.. code-block:: text

   FAIL  structure    6 of 7 items passed, 53 s
           fail listed: 1 [[allow]] names that match no finding: constant_output spare_*

``make equiv`` (placed netlist) and ``make equiv-final`` (routed netlist)
both ended EQUIVALENT (exit 0) in about 30 s each, with the spares in the
netlist, so the equivalence job is unchanged. The spares drive nothing, so
they add no point to compare.

The flow left every spare as it was placed. The 1,120 spare cells of the
placed DEF are in the final DEF under the same names, masters, places and
orientations, and every spare pin is still on its group's tie net. No
buffer was put on a tie net.

For the comparison, P9 was rebuilt without spares in a separate build
folder from an export of commit eb2404c, the flow of release 1.1. The
rebuild placed 77,539 cells in 11,245.2 um2, as P9 did. Beside the spares,
SP1 has 527 more hold buffers (5,861 against 5,334, 49.7 um2) and 63 more
other cells (16.2 um2). The fixed groups change the legal places of the
cells around them, and with them the tree and the hold repair.

.. list-table:: P9 rebuilt and SP1
   :header-rows: 1

   * - Figure
     - P9 rebuilt
     - SP1
   * - Placed cells
     - 77,539
     - 79,249 (1,120 spares)
   * - Cell area
     - 11,245.2 um2
     - 11,427.5 um2 (116.3 um2 spares)
   * - Hold buffers
     - 5,334
     - 5,861
   * - Setup slack (flow, functional ECO pass)
     - +26.6 ps
     - +30.9 ps
   * - Hold slack (flow, functional and shift ECO passes)
     - +22.0 ps and +22.0 ps
     - +22.0 ps and +22.0 ps
   * - Global-route overflow
     - 590 tracks
     - 666 tracks
   * - Setup and hold slack (sign-off)
     - +36.2 ps and +17.3 ps (P9, release 1.1)
     - +40.1 ps and +19.9 ps
   * - Power (sign-off, at most 81.0 mW)
     - 78.17 mW
     - 78.13 mW
   * - Static IR drop, VDD and VSS (sign-off, at most 3%)
     - 1.00% and 1.09%
     - 1.60% and 1.58%

The cell counts and areas of SP1 are sign-off's. Those of the rebuild are
counted from its final DEF in the same way (taps, fill and macros left
out). Power and IR drop of the rebuild are from ``--only power,ir`` on it
and equal P9's. The drop rose by about 0.5 points with the spares. The
worst point of SP1 is a clock leaf buffer on the top row, in the channel
between the first two write-data macros (37.3, 249.8 um), 9 um from spare
group 51, where the rebuild's worst VDD point was a tree buffer at
(43.7, 86.1 um). The cause was not looked into further, and the drop is
about half its limit.

Floorplan check
---------------

``make check-floorplan`` passes on SP1:

.. code-block:: text

   70 complete spare groups of 16 cells, 1120 cells, 116.3 um2, 1.06% of 10969.0 um2 of cells;
       every point of the core within 24.5 um of a group
   floorplan check passed

It fails (exit 1) on a copy of the placed DEF without groups 21 to 23:

.. code-block:: text

   67 complete spare groups of 16 cells, 1072 cells, 111.4 um2, 1.02% of 10964.1 um2 of cells;
       every point of the core within 28.2 um of a group
   FAIL spares: a point of the core at (169.5, 89.7) lies 28.2 um from the nearest group, over 25.0 um
   floorplan check failed

and on a copy without ``spare_40_nor2_1`` and with ``spare_05_inv_0/A``
taken off its tie net:

.. code-block:: text

   FAIL spares: group 05 has pins off its tie net or inputs not tied
   FAIL spares: group 40 holds 15 cells, not the mix of 16

Own clock and scan checks
-------------------------

The spare flops are scan flops with every input on their group's tie net, so
they are in no chain and have no clock. The own clock check and scan check
first failed on them on layout I4 (``70 clock pins without one functional
clock``, ``70 of 12891 scan flops in no chain``). Both now leave out a flop
whose name starts with ``spare_`` and whose clock (for the scan check, also
its data, scan input and scan enable) is on a net ``spare_NN_zero``, and
say how many they left out. Any other flop still fails. The scan check failed
on a copy of I4's routed netlist with the scan enable of ``spare_05_flop``
moved to ``scan_en`` (``1 of 12891 scan flops in no chain, first
spare_05_flop``), and the clock check on a copy of its DEF with the net
``spare_00_zero`` renamed (``1 clock pins without one functional clock,
first spare_00_flop/CLK``).

Not run
-------

Routing, antennas, DRC, LVS, crossings, the bench on the netlists and
mutants were not run on SP1. No metal-only change has been made on it yet, so the way a spare is
rewired is described but untried.
