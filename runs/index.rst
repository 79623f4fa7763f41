Runs
====

Each row is one layout run. Stage is the last stage reached. Timing is at
the slow corner with OCV and uncertainty, in ps, worst over the three
functional clocks unless a clock is named. Hold is the worst hold slack at
the fast corner. Overflow is global-route overflow. DRC counts the
router's violations on signal nets. The router's last pass on V2 and R16
also lists 2,642 markers where supply rails meet macro edges, which
sign-off's routing and DRC checks do not flag. Cells exclude taps,
fill and macros. A record of each run that decided something follows the
table.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Core (um)
   * - trial-32
     - 5d09eeb
     - global placement
     - -42.1 (clk_half), -19.8 (clk_root)
     - -46.9 (clk_root)
     - not run
     - not run
     - not run
     - 91,217
     - 171.990 x 258.120
   * - trial-16
     - 5d09eeb
     - global placement
     - +8.9 (clk_root)
     - 0
     - not run
     - not run
     - not run
     - 74,897
     - 164.538 x 246.780
   * - L4
     - 351e3e8
     - global route
     - +22
     - 0
     - +10
     - 1,255 tracks
     - not run
     - not recorded
     - 164.538 x 246.780
   * - L5
     - 351e3e8
     - global route
     - +31
     - 0
     - +10
     - 352 tracks
     - not run
     - not recorded
     - 164.538 x 246.780
   * - L6 / S1
     - 351e3e8
     - GDS, full sign-off
     - +63 (clk_root)
     - 0
     - +3.7 (func), -39.7 (shift)
     - none left
     - 0
     - 79,163
     - 164.538 x 246.780
   * - L7 / S2
     - 351e3e8
     - GDS, slack group
     - +41.4
     - 0
     - +9.8
     - none left
     - 0
     - not recorded
     - 164.538 x 246.780
   * - L8 / S3
     - 8c109ce
     - GDS, full sign-off
     - +38.7
     - 0
     - +3.8 (shift)
     - none left
     - 0 (one router spot)
     - 78,979
     - 163.890 x 245.700
   * - L9
     - 8c109ce
     - GDS
     - +19.8 (flow's analysis)
     - 0
     - +1.3 (flow's analysis)
     - not recorded
     - no signal net in a router violation
     - not recorded
     - 167.346 x 251.100
   * - L10
     - 8c109ce
     - GDS, own checks
     - +43.4 (flow's analysis)
     - 0
     - not recorded
     - not recorded
     - no signal net in a router violation
     - not recorded
     - 167.346 x 251.100
   * - L10 / S6
     - 8c109ce
     - GDS, full sign-off
     - +52.6
     - 0
     - +2.8 (shift)
     - not recorded
     - 0
     - 78,791
     - 167.346 x 251.100
   * - tA
     - 8c109ce
     - GDS, own clock check
     - +25.1 (flow's analysis)
     - 0
     - +7.7 (flow's analysis)
     - 630 tracks, no edge short
     - no signal net in a router violation
     - 78,839
     - 167.346 x 251.100
   * - tB
     - 8c109ce
     - GDS, own clock check
     - +42.8 (flow's analysis)
     - 0
     - +2.5 (flow's analysis)
     - not recorded
     - no signal net in a router violation
     - 78,624
     - 167.346 x 251.100
   * - tC
     - 8c109ce
     - GDS, partial sign-off
     - +69.8
     - 0
     - +1.9 (shift)
     - 697 tracks, no edge short
     - no signal net in a router violation
     - 77,931
     - 167.346 x 251.100
   * - tD
     - 8c109ce
     - GDS, partial sign-off
     - +70.8
     - 0
     - +16.9 (shift)
     - 590 tracks, no edge short
     - no signal net in a router violation
     - 79,494
     - 167.346 x 251.100
   * - L11 / C1
     - 8c109ce
     - GDS, full sign-off
     - +70.8
     - 0
     - +16.9 (shift)
     - 590 tracks, no edge short
     - 0
     - 79,494
     - 167.346 x 251.100
   * - L11 / R1
     - 8c109ce
     - GDS, full sign-off (release 1.0)
     - +70.8
     - 0
     - +16.9 (shift)
     - 590 tracks, no edge short
     - 0
     - 79,494
     - 167.346 x 251.100
   * - L11 / R3
     - e823671 (netlist of 8c109ce)
     - GDS, full sign-off (release 1.0.1)
     - +70.8
     - 0
     - +16.9 (shift)
     - 590 tracks, no edge short
     - 0
     - 79,494
     - 167.346 x 251.100
   * - P1
     - 3a4740f
     - GDS, partial sign-off
     - +57.6
     - 0
     - not judged
     - not recorded
     - 0
     - not recorded
     - 167.346 x 251.100
   * - P2
     - 3a4740f
     - GDS, power and own checks
     - +24.8 (flow)
     - 0
     - +11.7 (shift, flow)
     - not recorded
     - 0
     - 80,855
     - 167.346 x 251.100
   * - P3
     - 737cfa9
     - GDS, partial sign-off
     - +32.5
     - 0
     - +16.5
     - not recorded
     - 0
     - 79,036
     - 167.346 x 251.100
   * - P4
     - 737cfa9
     - GDS, partial sign-off
     - +42.9
     - 0
     - +16.4
     - not recorded
     - 0
     - 78,945
     - 167.346 x 251.100
   * - P5
     - 737cfa9
     - GDS, partial sign-off
     - +32.5
     - 0
     - +18.6
     - not recorded
     - 0
     - 80,435
     - 167.346 x 251.100
   * - P6
     - 737cfa9
     - GDS, flow figures
     - +32.2 (flow)
     - 0
     - +19.3 (flow)
     - 645 tracks, no edge short
     - no signal net in a router violation
     - 78,459
     - 167.346 x 251.100
   * - P7
     - 737cfa9
     - GDS, flow figures
     - +39.6 (flow)
     - 0
     - +14.9 (functional, flow)
     - 564 tracks, no edge short
     - no signal net in a router violation
     - 75,349
     - 167.346 x 251.100
   * - P8
     - 737cfa9
     - GDS, partial sign-off
     - +63.0
     - 0
     - +13.6 (shift)
     - 694 tracks, no edge short
     - no signal net in a router violation
     - 76,193
     - 167.346 x 251.100
   * - P9
     - 737cfa9
     - GDS, partial sign-off
     - +36.2
     - 0
     - +17.3 (shift)
     - 674 tracks, no edge short
     - no signal net in a router violation
     - 77,539
     - 167.346 x 251.100
   * - P9 / R5
     - 737cfa9
     - GDS, full sign-off (release 1.1)
     - +36.2
     - 0
     - +17.3 (shift)
     - 674 tracks, no edge short
     - 0
     - 77,539
     - 167.346 x 251.100
   * - N1
     - 737cfa9
     - GDS, sign-off design, rtl, structure and equiv only
     - +49.0 (flow)
     - 0 (flow)
     - +17.2 (shift, flow)
     - 665 tracks, no edge short
     - not run
     - 76,219
     - 167.346 x 251.100
   * - SP1
     - 737cfa9
     - GDS, partial sign-off
     - +30.9 (flow)
     - 0
     - +22.0 (flow)
     - 666 tracks, no edge short
     - no signal net in a router violation
     - 79,249 (1,120 spares)
     - 167.346 x 251.100
   * - CAP1
     - 737cfa9
     - GDS, partial sign-off (slack and electrical)
     - +35.5
     - 0
     - +17.3 (shift and capture)
     - not recorded
     - no signal net in a router violation
     - 77,538
     - 167.346 x 251.100
   * - CAP2 (= P9)
     - 737cfa9
     - GDS, partial sign-off with the capture mode, hand-off
     - +36.2
     - 0
     - +17.2 (shift and capture)
     - 674 tracks, no edge short
     - no signal net in a router violation
     - 77,539
     - 167.346 x 251.100
   * - E1 (P9, setup margin 70 ps)
     - 737cfa9
     - GDS, partial sign-off
     - +87.1
     - 0
     - +17.2 (shift)
     - not recorded
     - not run
     - 77,798
     - 167.346 x 251.100
   * - I1 (N1, setup margin 70 ps)
     - 737cfa9
     - GDS
     - +89.0 (flow)
     - 0
     - +22.0 (flow)
     - not recorded
     - not run
     - 77,736
     - 167.346 x 251.100
   * - I3 (N1, setup margin 55 ps)
     - 737cfa9
     - GDS, partial sign-off
     - +76.2
     - 0
     - +19.9 (shift)
     - 546 tracks, no edge short
     - not run
     - 77,401
     - 167.346 x 251.100
   * - I4 (I3 with spare cells and the capture pass)
     - 737cfa9
     - GDS, partial sign-off
     - +118.2
     - 0
     - +18.1 (shift and capture)
     - 674 tracks, no edge short
     - not run
     - 77,553 (1,120 spares)
     - 167.346 x 251.100
   * - M1 (release 1.3 change on I4, routed with the edit)
     - 737cfa9 and the release 1.3 patch
     - GDS, frozen check
     - not judged
     - not judged
     - not judged
     - no global route (incremental)
     - none on signal nets
     - 77,553 (30 spares in use)
     - 167.346 x 251.100
   * - M2 (M1 with the other nets fixed)
     - 737cfa9 and the release 1.3 patch
     - GDS, partial sign-off
     - met, 54 of 54 slack items (slew failed on 7 pins)
     - 0
     - met
     - no global route (incremental)
     - none on signal nets
     - 77,553 (30 spares in use)
     - 167.346 x 251.100
   * - M3 (M2 with two spare buffers)
     - 737cfa9 and the release 1.3 patch
     - GDS, whole sign-off
     - +67.1
     - 0
     - +17.5 (shift and capture)
     - no global route (incremental)
     - none on signal nets
     - 77,553 (32 spares in use)
     - 167.346 x 251.100
   * - B0 (main's flow rebuilt, release 1.2's clock and drop figures)
     - f798db5
     - GDS, drop group
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - not recorded
     - 167.346 x 251.100
   * - S1 (spare groups after the tree)
     - f798db5
     - GDS, own clock check, twin
     - not run
     - not run
     - not run
     - not recorded
     - not run
     - not recorded
     - 167.346 x 251.100
   * - G1 (S1 with the north VSS strap)
     - f798db5
     - GDS, partial sign-off, twin
     - +87.9
     - 0
     - +18.5
     - not recorded
     - not run
     - not recorded
     - 167.346 x 251.100
   * - G5 (G1 with SRAM clock lines)
     - f798db5
     - GDS, partial sign-off, twin
     - +97.5
     - 0
     - +17.3
     - not recorded
     - not run
     - not recorded
     - 167.346 x 251.100
   * - G7 (G5 with the lines at double spacing and kept free of spares)
     - f798db5
     - GDS, partial sign-off, twin
     - +94.9
     - 0
     - +15.9 (shift and capture)
     - 675 tracks, no edge short
     - not run
     - not recorded
     - 167.346 x 251.100
   * - V1 (release 2.0, whole run R13)
     - d602515
     - GDS, whole sign-off
     - +72.7
     - 0
     - +18.5 (shift and capture)
     - not recorded
     - 0 router violations, no DRC marker beyond a stock block's
     - 78,256 placed
     - 167.346 x 251.100
   * - V1 rebuilt (release 2.0, whole run R14 and release run S14, tag ``v2.0-v1``)
     - fff97fd
     - GDS, whole sign-off, release run
     - +72.7
     - 0
     - +18.5 (shift and capture)
     - not recorded
     - 0 router violations, no DRC marker beyond a stock block's
     - 78,256 placed
     - 167.346 x 251.100
   * - V2 (V1's tree with an M5 pair at each row end beside a macro; release
       2.0, whole run R15 and release run S15, tag ``v2.0``)
     - 8447876
     - GDS, whole sign-off, release run
     - +82.9
     - 0
     - +18.8 (every mode)
     - 797 tracks, no edge short
     - 0 router violations, no DRC marker beyond a stock block's
     - 78,223 placed
     - 167.346 x 251.100
   * - R16 (release 2.1 RTL on V2's scripts, from synthesis)
     - 8d15b23
     - GDS, whole sign-off
     - +86.8
     - 0
     - +18.3 (every mode)
     - 936 tracks, no edge short
     - 0 router violations, no DRC marker beyond a stock block's
     - 83,211 placed
     - 167.346 x 251.100
   * - R17 (release 2.1, whole run R17, release run S17 and hand-off H12,
       tag ``v2.1``; R16's layout)
     - 56eedd7
     - GDS, whole sign-off, release run
     - +86.8
     - 0
     - +18.3 (every mode)
     - 936 tracks, no edge short
     - 0 router violations, no DRC marker beyond a stock block's
     - 83,211 placed
     - 167.346 x 251.100

Records
-------

* `Trial synthesis and placement <trial_synthesis.rst>`_
* `Equivalence with inferred clock gates <equivalence.rst>`_
* `First layout to GDS <first_layout.rst>`_
* `First sign-off run <first_signoff.rst>`_
* `Second whole sign-off run and the layouts after it <second_signoff.rst>`_
* `Closure to sign-off <closure.rst>`_
* `Release 1.0 <release-1.0.rst>`_
* `Release 1.0.1 <release-1.0.1.rst>`_
* `Power recovery <power.rst>`_
* `Release 1.1 <release-1.1.rst>`_
* `Unobserved channel enable bits <channel_enable_bits.rst>`_
* `Spare cells <spare_cells.rst>`_
* `Capture mode <capture.rst>`_
* `Capture through the chains <capture_chains.rst>`_
* `Testbench for the surviving mutants <mutant_tests.rst>`_
* `Setup margin <setup_margin.rst>`_
* `Release 1.3 testbench <eco_testbench.rst>`_
* `Mutant 102 proof <mutant_102.rst>`_
* `Metal-only change of release 1.3 <eco_metal.rst>`_
* `Release 1.3 <release-1.3.rst>`_
* `Root reset in a lengthened half cycle <reset_slip.rst>`_
* `Spare placement <spare_placement.rst>`_
* `Release 2.0 <release-2.0.rst>`_
* `Release 2.1 <release-2.1.rst>`_
