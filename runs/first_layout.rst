First layout to GDS (L1 to L7)
==============================

The layout runs took the 16-channel design from global placement to GDS
for the first time, on the RTL of commit 351e3e8.

Detailed placement first stopped (L1) with 2,358 end caps under the side
keep-outs of the macros, because the rows reached the macro edges. The
macro script now cuts the rows at every keep-out.

The first clock tree used RVT buffers and gave 378 to 400 ps of insertion
at the slow corner, over the 350 ps bound (L2). The SRAM clock pins had
also been hung on the quarter tree, because the script took the wrong
buffer as the root. The root buffer is now found as the driver of the root
net, and the tree uses LVT buffers, which gave 307 to 323 ps (L3).

Global route overflowed 1,255 tracks on 1,162 edges, 824 of them on M6
(L4). The congestion map put the hot spot in the channel beside the
read-line macros, which needed 150% of its tracks for 2,580 cells of hold
buffers and the DRS data path in a 6 by 98 um strip. Widening the macro
pin channels from 6 to 12 um brought overflow to 352 tracks, 0.6% of the
die over capacity (L5), which was accepted for detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Setup WNS (ps)
     - Hold (ps)
     - Overflow
   * - L4
     - 6 um channels
     - +22
     - +10
     - 1,255 tracks
   * - L5
     - 12 um channels
     - +31
     - +10
     - 352 tracks
   * - L6
     - detailed route, ECO, fill, GDS
     - +51.2 (extracted)
     - +3.1
     - none, 0 router violations
   * - L7
     - scan_out gates, reset hold, SDC fix
     - +32.1 (extracted)
     - +13.1
     - none, 0 router violations

In L6 the ECO stage found nothing to repair. L7 followed the first
sign-off run (see the next record). Its ECO stage repaired one hold end at
-3.7 ps and rerouted 3,304 nets. The utilization after routing is 59.5%
with 102,713 fill cells, and SLVT is 3.4% of the cells at global route.
