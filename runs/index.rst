Runs
====

Each row is one layout run. Stage is the last stage reached. Timing is at
the slow corner with OCV and uncertainty, in ps, worst over the three
functional clocks unless a clock is named. Hold is the worst hold slack at
the fast corner. Overflow is global-route overflow. Cells exclude taps,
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

Records
-------

.. toctree::

   trial_synthesis
