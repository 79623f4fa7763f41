# before global routing: the stage's own timing repair, which calls the stock helper, gets the
# layout tool's hold options as well (LAYOUT_HOLD_ARGS, tools/tools.mk)
if {[info commands ::cxb_stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::cxb_stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::cxb_stock_repair_timing_helper {*}$args {*}$::env(LAYOUT_HOLD_ARGS)
    }
}
