source [file join [file dirname [info script]] row_end_straps.tcl]

# spare cell groups, in free rows once the tree is built; none where the share is 0
if {$::env(CXB_SPARE_SHARE) > 0} {
    source [file join [file dirname [info script]] spare_cells.tcl]
}

# before global routing: the stage's own timing repair, which calls the stock helper, gets the
# layout tool's hold options as well (LAYOUT_HOLD_ARGS, tools/tools.mk)
if {[info commands ::cxb_stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::cxb_stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::cxb_stock_repair_timing_helper {*}$args {*}$::env(LAYOUT_HOLD_ARGS)
    }
}
