# worst setup and hold path of each cross-ratio risk, at the slow corner with the layout's parasitics
# One line a path: risk, check, slack in ps, startpoint, endpoint.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

# launching registers and capturing clock of each risk
set risks {
    line_split {u_unpacker.line_data*} clk_root
    packer_read {u_wcomb.bank_rd_data*} clk_half
    config_fanout {u_regs.cfg_*} clk_root
}

foreach {risk launch capture} $risks {
    set cells [get_cells $launch]
    if {![llength $cells]} { error "risk $risk: no register matches $launch" }
    foreach {check delay} {setup max hold min} {
        with_output_to_variable full [list report_checks -from $cells -to [get_clocks $capture] \
            -path_delay $delay -fields {} -digits 4]
        if {![regexp -line {^Startpoint: (\S+)} $full -> start] || ![regexp -line {^Endpoint: (\S+)} $full -> end] ||
            ![regexp -line {^\s+(-?[0-9.]+)\s+slack} $full -> slack]} {
            error "risk $risk: no $check path from $launch to $capture"
        }
        puts [format "risk %s %s %.1f %s %s" $risk $check $slack $start $end]
    }
}
puts done
