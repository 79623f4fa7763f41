First sign-off run (S1, S2)
===========================

The first whole sign-off ran on the L6 layout (27.6 minutes at 8 cores)
and ended SIGNOFF FAIL with 19 checks passed. Placement, grid, macros,
routing, drc (no marker beyond the stock rules), lvs, parasitics,
electrical, clocks, constrained, exceptions, coverage, mutants and the
goals passed. Setup slack at the slow corner was +63 ps on clk_root, +95 ps
on clk_half and +264 ps on clk_qtr, with a mean clock arrival of 301, 303
and 301 ps and 24 ps of skew.

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Cause and fix
   * - equiv, rtl
     - 12821 of 12821 registers' next states differ
     - no entry described the scan added in layout; an inserted-scan entry
       now holds scan_en at 0 and sets the scan ports aside
   * - structure
     - 43 unread inputs not listed
     - TX XOFF and register data bits of absent channels and reserved S2M
       header bits; listed with their reasons
   * - crossings
     - 3 crossings with no entry
     - the three reset inputs into their synchronizers; listed as resets
   * - power, ir, gatesim (final)
     - scan_out ffbf not zero in functional mode
     - chain ends drove scan_out directly; each now passes an AND with
       scan_en (L7)
   * - gatesim (synthesized)
     - reg_ack with no request pending, slot 7
     - the bench judged reg_ack before the quarter reset had acted on a
       random start; the bench now waits for the reset
   * - slack
     - hold/shift/SS -39.7 ps, rst_qtr_n to the synchronizer
     - the shift mode times the reset inputs; the flow now repairs their
       hold (L7)
   * - sdc
     - scan_clk at -301 ps against the mean clock arrival
     - its delay now comes from the mean arrival
   * - record
     - runs/signoff.csv has no row
     - needs a recorded whole run

S2 ran only the slack group on the L7 layout: 36 of 36 items passed, with
+41.4 ps of setup and +9.8 ps of hold at the worst mode and corner.
