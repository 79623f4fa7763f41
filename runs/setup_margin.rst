Setup margin
============

Release 1.1 signed off with +36.2 ps of setup slack at the slow corner (layout
P9), against +70.8 ps in release 1.0.1 (layout L11) and +63.0 ps on the gated
layout P8. The worst 20 setup paths of both releases were read from their
whole sign-off runs (R5 and R3), with the sign-off parasitics and the
functional constraints, at the slow corner. The tables give the slack, the
clock arrival at the launching and the capturing register, the data path's cell
and wire delay, the delay of hold buffers on it, its cell stages, and the
placement of its two ends, in ps and um. No path of either list starts or ends
on a branch behind a register clock gate.

Release 1.0.1, layout L11:

====== ====================== ===== ===== ============ ====== ================== =============================================================
slack  launch / capture clock cells wires hold buffers stages ends (x,y um)      path
====== ====================== ===== ===== ============ ====== ================== =============================================================
+70.8  259 / 220              746   4     0            17     46,144 to 21,140   ``u_wcomb.ring_free[1]`` to ``u_ingress.ilk_rx_xoff[2]``
+76.1  259 / 221              740   4     0            17     46,144 to 20,142   ``u_wcomb.ring_free[1]`` to ``u_ingress.ilk_rx_xoff[1]``
+85.1  259 / 221              732   4     0            17     46,144 to 21,143   ``u_wcomb.ring_free[1]`` to ``u_ingress.ilk_rx_xoff[0]``
+87.4  259 / 220              730   3     0            17     46,144 to 21,139   ``u_wcomb.ring_free[1]`` to ``u_ingress.ilk_rx_xoff[3]``
+91.3  261 / 220              722   3     0            17     39,127 to 21,136   ``u_wcomb.ring_free[4]`` to ``u_ingress.ilk_rx_xoff[7]``
+94.7  261 / 220              722   3     0            17     39,127 to 21,135   ``u_wcomb.ring_free[4]`` to ``u_ingress.ilk_rx_xoff[5]``
+98.4  256 / 217              700   22    0            22     130,101 to 69,190  ``u_wcomb.tail_hot[207]`` to ``u_wcomb.rd_line_addr[570]``
+98.6  256 / 217              701   5     0            15     163,139 to 131,132 ``u_wcomb.next_wr_hot[118]`` to ``u_packer.wr_next_q[7]``
+98.9  255 / 216              682   26    0            19     147,113 to 81,204  ``u_wcomb.tail_hot[103]`` to ``u_wcomb.rd_line_addr[283]``
+99.0  255 / 216              682   26    0            19     147,113 to 82,204  ``u_wcomb.tail_hot[103]`` to ``u_wcomb.rd_line_addr[321]``
+99.1  255 / 216              681   26    0            19     147,113 to 80,205  ``u_wcomb.tail_hot[103]`` to ``u_wcomb.rd_line_addr[304]``
+99.2  254 / 221              705   4     0            16     40,119 to 25,129   ``u_ingress.free_count[55]`` to ``u_ingress.ilk_rx_xoff[10]``
+99.6  254 / 221              708   4     0            17     40,119 to 26,127   ``u_ingress.free_count[55]`` to ``u_ingress.ilk_rx_xoff[11]``
+99.7  255 / 216              681   26    0            19     147,113 to 81,205  ``u_wcomb.tail_hot[103]`` to ``u_wcomb.rd_line_addr[276]``
+99.8  256 / 216              698   20    0            22     130,101 to 72,199  ``u_wcomb.tail_hot[207]`` to ``u_wcomb.rd_line_addr[596]``
+99.9  255 / 217              681   26    0            19     147,113 to 80,203  ``u_wcomb.tail_hot[103]`` to ``u_wcomb.rd_line_addr[287]``
+100.6 255 / 216              681   25    0            19     147,113 to 80,202  ``u_wcomb.tail_hot[103]`` to ``u_wcomb.rd_line_addr[288]``
+100.8 255 / 217              680   27    0            19     147,113 to 75,183  ``u_wcomb.tail_hot[103]`` to ``u_wcomb.rd_line_addr[295]``
+100.8 255 / 217              681   25    0            19     147,113 to 78,201  ``u_wcomb.tail_hot[103]`` to ``u_wcomb.rd_line_addr[310]``
+100.8 255 / 216              681   25    0            19     147,113 to 77,201  ``u_wcomb.tail_hot[103]`` to ``u_wcomb.rd_line_addr[305]``
====== ====================== ===== ===== ============ ====== ================== =============================================================


Release 1.1, layout P9:

===== ====================== ===== ===== ============ ====== ================ ==========================================================
slack launch / capture clock cells wires hold buffers stages ends (x,y um)    path
===== ====================== ===== ===== ============ ====== ================ ==========================================================
+36.2 279 / 240              765   6     28           16     79,185 to 78,196 ``u_wcomb.next_wr_hot[52]`` to ``u_packer.wr_cand_q[3]``
+47.2 280 / 238              753   4     0            16     57,131 to 64,139 ``u_wcomb.next_wr_hot[181]`` to ``u_packer.wr_cand_q[11]``
+52.7 271 / 240              757   4     0            14     17,111 to 18,120 ``u_wcomb.next_wr_hot[6]`` to ``u_packer.wr_next_q[0]``
+56.4 280 / 242              745   8     0            16     70,189 to 72,198 ``u_wcomb.next_wr_hot[38]`` to ``u_packer.wr_next_q[2]``
+59.3 280 / 238              739   4     0            18     56,165 to 46,159 ``u_wcomb.next_wr_hot[101]`` to ``u_packer.wr_cand_q[6]``
+60.6 285 / 233              726   7     0            13     91,140 to 90,150 ``u_wcomb.next_wr_hot[245]`` to ``u_packer.wr_cand_q[15]``
+60.9 283 / 234              727   7     0            15     89,144 to 92,142 ``u_wcomb.next_wr_hot[246]`` to ``u_packer.wr_next_q[15]``
+67.5 281 / 238              736   1     0            13     41,133 to 40,136 ``u_wcomb.next_wr_hot[64]`` to ``u_packer.wr_cand_q[4]``
+69.1 285 / 235              721   4     0            15     92,129 to 95,135 ``u_wcomb.next_wr_hot[118]`` to ``u_packer.wr_cand_q[7]``
+73.7 280 / 242              727   9     0            15     71,190 to 72,193 ``u_wcomb.next_wr_hot[36]`` to ``u_packer.wr_cand_q[2]``
+79.5 278 / 238              709   14    0            14     58,164 to 47,160 ``u_wcomb.next_wr_hot[103]`` to ``u_packer.wr_next_q[6]``
+80.1 279 / 240              722   5     0            14     79,185 to 77,198 ``u_wcomb.next_wr_hot[52]`` to ``u_packer.wr_next_q[3]``
+80.7 270 / 243              731   4     0            13     38,107 to 33,116 ``u_wcomb.next_wr_hot[214]`` to ``u_packer.wr_cand_q[13]``
+81.5 279 / 238              716   7     0            14     27,144 to 25,141 ``u_wcomb.next_wr_hot[166]`` to ``u_packer.wr_next_q[10]``
+82.4 279 / 238              713   10    0            17     44,134 to 44,136 ``u_wcomb.next_wr_hot[69]`` to ``u_packer.wr_next_q[4]``
+82.4 282 / 233              705   6     0            18     83,109 to 87,118 ``u_wcomb.next_wr_hot[132]`` to ``u_packer.wr_cand_q[8]``
+83.0 277 / 237              722   1     0            13     25,164 to 32,159 ``u_wcomb.next_wr_hot[226]`` to ``u_packer.wr_cand_q[14]``
+84.5 277 / 239              718   5     0            15     5,134 to 17,127  ``u_wcomb.next_wr_hot[151]`` to ``u_packer.wr_next_q[9]``
+85.0 285 / 235              699   10    0            16     93,132 to 87,136 ``u_wcomb.next_wr_hot[113]`` to ``u_packer.wr_next_q[7]``
+85.8 276 / 239              714   7     0            15     4,153 to 14,145  ``u_wcomb.next_wr_hot[86]`` to ``u_packer.wr_cand_q[5]``
===== ====================== ===== ===== ============ ====== ================ ==========================================================


Cause
-----

Every one of P9's worst 20 paths runs from the write combiner's
``next_wr_hot`` registers in the root domain to the packer's candidate
registers ``wr_cand_q`` and ``wr_next_q`` in the half domain. The same paths
stand at +98.6 to +133.0 ps in L11. The clocks do not explain the fall: both
ends of these paths are clocked 23 ps later in P9 than in L11, so the launch
clock still leads the capture clock by about 40 ps, as before. The wires do
not either: the two ends lie 4 to 18 um apart and the wire delay is under
15 ps. The cells do: the path to ``wr_cand_q[3]`` has the same 16 stages in
both layouts, with 690 ps of cell delay in L11 (4 RVT, 9 LVT and 3 SLVT cells)
and 765 ps in P9 (11 RVT, 2 LVT and 3 SLVT cells, and a 28 ps hold buffer at
the capture pin).

The setup repair after the clock tree aims at the flow's setup margin, 5 ps,
and leaves every path that already meets it. On L11 it began at -73.6 ps with
102 failing ends and resized 25,250 cells. On P9, whose synthesis and
placement came out faster, it began at -5.4 ps with one failing end and
resized 17,456, so the candidate paths kept their slow cells and ended 26.6 ps
over the margin in the flow (+36.2 ps at sign-off). The slack of release 1.0.1
was a side effect of a slower start, not a margin that the flow held. A hold
buffer at a capture pin can then take a further 20 to 30 ps from such a path.

Fix
---

The setup repair now aims at a margin of its own. Layout E1 is P9 rerun from
the clock tree with a margin of 70 ps. Its partial sign-off run
(``--only slack,electrical,power,ir``) read setup +87.1 ps and hold +17.2 ps
(shift mode, fast corner), with power 78.19 mW against P9's 78.17 mW and IR
drop 1.10%, on 77,798 placed cells in 11,251.7 um2 (P9: 77,539 and 11,245.2).
Its worst 20 paths, the same candidate paths, now carry 690 to 780 ps of
cells and no hold buffer:

====== ====================== ===== ===== ============ ====== ================ ===================================================================
slack  launch / capture clock cells wires hold buffers stages ends (x,y um)    path
====== ====================== ===== ===== ============ ====== ================ ===================================================================
+87.1  280 / 238              717   1     0            13     41,133 to 40,135 ``u_wcomb.next_wr_hot[64]`` to ``u_packer.wr_cand_q[4]``
+87.7  278 / 240              716   5     0            15     79,185 to 77,198 ``u_wcomb.next_wr_hot[53]`` to ``u_packer.wr_next_q[3]``
+90.5  279 / 237              713   1     0            14     6,169 to 15,170  ``u_wcomb.next_wr_hot[193]`` to ``u_packer.wr_cand_q[12]``
+93.0  278 / 237              704   5     0            14     6,170 to 15,171  ``u_wcomb.next_wr_hot[197]`` to ``u_packer.wr_next_q[12]``
+94.7  284 / 233              695   5     0            15     89,144 to 93,142 ``u_wcomb.next_wr_hot[246]`` to ``u_packer.wr_next_q[15]``
+95.4  279 / 238              703   6     0            15     44,133 to 44,136 ``u_wcomb.next_wr_hot[69]`` to ``u_packer.wr_next_q[4]``
+95.5  279 / 237              705   1     0            13     39,181 to 47,191 ``u_wcomb.next_wr_hot[17]`` to ``u_packer.wr_cand_q[1]``
+95.8  280 / 237              704   1     0            15     29,146 to 27,141 ``u_wcomb.next_wr_hot[161]`` to ``u_packer.wr_cand_q[10]``
+96.7  281 / 234              694   7     0            14     83,109 to 87,118 ``u_wcomb.next_wr_hot[133]`` to ``u_packer.wr_next_q[8]``
+97.3  277 / 235              700   5     0            13     23,163 to 35,157 ``u_wcomb.next_wr_hot[229]`` to ``u_packer.wr_next_q[14]``
+97.3  276 / 238              705   5     0            14     6,134 to 18,128  ``u_wcomb.next_wr_hot[150]`` to ``u_packer.wr_next_q[9]``
+98.0  279 / 237              696   8     0            16     55,158 to 48,159 ``u_wcomb.next_wr_hot[109]`` to ``u_packer.wr_cand_q[6]``
+99.0  270 / 242              710   6     0            15     37,106 to 33,116 ``u_wcomb.next_wr_hot[213]`` to ``u_packer.wr_cand_q[13]``
+100.5 277 / 240              713   4     0            21     27,162 to 43,154 ``u_wcomb.tail_hot[230]`` to ``u_wcomb.used[74]``
+100.9 276 / 235              733   3     0            19     6,156 to 18,158  ``u_wcomb.tail_hot[85]`` to ``u_wcomb.used[29]``
+101.1 209 / 240              777   7     0            20     50,130 to 61,145 ``u_wcomb.g_entry[11].ent_read_q[2]`` to ``u_wcomb.wr_addr_ok[11]``
+101.1 270 / 238              706   5     0            15     17,111 to 19,119 ``u_wcomb.next_wr_hot[6]`` to ``u_packer.wr_cand_q[0]``
+101.1 285 / 233              691   1     0            15     93,132 to 95,136 ``u_wcomb.next_wr_hot[113]`` to ``u_packer.wr_cand_q[7]``
+101.9 277 / 237              689   12    0            14     58,164 to 48,160 ``u_wcomb.next_wr_hot[100]`` to ``u_packer.wr_next_q[6]``
+102.2 276 / 238              702   2     0            12     7,154 to 14,145  ``u_wcomb.next_wr_hot[82]`` to ``u_packer.wr_cand_q[5]``
====== ====================== ===== ===== ============ ====== ================ ===================================================================


On the RTL of release 1.2, whose synthesis keeps the channel enable register
to the channels in use (`Unobserved channel enable bits
<channel_enable_bits.rst>`_), the margin of 70 ps (layout I1) took 6,196 hold
buffers against 5,215 at 5 ps (layout N1), because the faster cells also
shortened the hold paths, and placed 77,736 cells, over release 1.1's count.
Repairing hold in a pass of its own after setup, with a small setup margin
(I2), changed nothing (6,295 hold buffers). Sign-off reads the routed setup 8
to 15 ps better than the flow (L11: +62.5 and +70.8 ps; P9: +26.6 and +36.2 ps;
E1: +74.6 and +87.1 ps), and the flow's routed setup ends 5 to 20 ps over the
margin, so the margin is 55 ps, which aims sign-off at release 1.0.1's 70 ps.
Layout I3, with 55 ps, ended at +69.6 ps in the flow on 77,401 placed cells in
11,191.7 um2, and its partial sign-off run read setup +76.2 ps, hold +19.9 ps
and power 77.92 mW.

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup margin (ps)
     - Flow setup (ps)
     - Sign-off setup (ps)
     - Hold buffers
     - Placed cells
     - Cell area (um2)
   * - L11 (release 1.0.1)
     - 5
     - +62.5
     - +70.8
     - 5,030
     - 79,494
     - 11,296.3
   * - P9 (release 1.1)
     - 5
     - +26.6
     - +36.2
     - 5,333
     - 77,539
     - 11,245.2
   * - E1 (P9's netlist)
     - 70
     - +74.6
     - +87.1
     - 5,479
     - 77,798
     - 11,251.7
   * - N1
     - 5
     - +49.0
     - not run
     - 5,215
     - 76,219
     - 11,131.6
   * - I1
     - 70
     - +89.0
     - not run
     - 6,196
     - 77,736
     - 11,211.1
   * - I3
     - 55
     - +69.6
     - +76.2
     - 6,130
     - 77,401
     - 11,191.7

   * - I4 (I3 with spare cells and the capture pass)
     - 55
     - +108.8
     - +118.2
     - 5,342
     - 77,553, of which 1,120 spare cells
     - 11,260.9, of which 116.3 spare cells

Layout I4 adds the spare cells (`Spare cells <spare_cells.rst>`_) and the
capture pass of the ECO stage (`Capture mode <capture.rst>`_) to I3. Its
partial sign-off run read setup +118.2 ps and hold +18.1 ps (shift and capture
modes, fast corner). The hold repair took 5,342 buffers there, fewer than on
I3, so the hold buffer count moves by several hundred from one placement to
the next whatever the margin. Without its spare cells, I4 places 76,433 cells
in 11,144.6 um2, under release 1.1's 77,539 and 11,245.2 um2.
