# clock latency, port margins and power of the final layout at one corner, for the integration notes
set corner $::env(CXB_HANDOFF_CORNER)
set out $::env(CXB_HANDOFF_DIR)

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_verilog $::env(CXB_HANDOFF_NETLIST)
link_design cxb

# the functional constraints as signed off, against the built tree
set ::clock_tree_built 1
read_sdc $::env(CXB_HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CXB_HANDOFF_SPEF)

if {$corner ne "typical"} {
    set report [open $out/cxb_timing_$corner.rpt w]
    puts $report "corner $corner, functional mode, final layout with its parasitics"
    puts $report "\nclock latency from clk_root, over the registers of each clock"
    with_output_to_variable text {report_clock_latency -clocks {clk_root clk_half clk_qtr} -digits 1}
    puts $report $text

    # worst slack of each group of ports against its budget
    # Port slacks are read from the ports themselves: a search from the inputs had not ended after
    # 40 minutes, since test_mode selects the clock ahead of the reference pins of the budgets.
    set groups {
        west_in {ilk_rx_valid ilk_rx_sop ilk_rx_eop ilk_rx_chan* ilk_rx_data* ilk_tx_xoff*}
        west_out {ilk_rx_xoff* ilk_tx_valid ilk_tx_sop ilk_tx_eop ilk_tx_err ilk_tx_chan* ilk_tx_data*}
        east_in {cxl_m2s_req_crd* cxl_m2s_rwd_crd* cxl_s2m_valid cxl_s2m_flit* cxl_link_ready}
        east_out {cxl_m2s_valid cxl_m2s_flit* cxl_s2m_ndr_crd* cxl_s2m_drs_crd* cxl_bridge_ready}
        south_sync_in {div_sync}
        south_phase_out {div_phase*}
        south_register_in {reg_req reg_we reg_addr* reg_wdata*}
        south_register_out {reg_ack reg_rdata*}
    }
    puts $report "\nport group, worst setup slack (ps) and its port, worst hold slack (ps) and its port"
    foreach {group patterns} $groups {
        set line $group
        foreach side {max min} {
            set worst ""
            set worst_port ""
            foreach port [get_ports $patterns] {
                # unread inputs are left unconnected
                set net [get_nets -quiet [get_full_name $port]]
                if {$net eq "" || ![llength [get_pins -quiet -of_objects $net]]} continue
                set slack [get_property $port slack_$side]
                if {![string is double -strict $slack] || abs($slack) > 1e20} continue
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                    set worst_port [get_full_name $port]
                }
            }
            append line [expr {$worst eq "" ? " none" : " [format %.1f $worst] $worst_port"}]
        }
        puts $report $line
    }
    close $report
} else {
    # power
    # The testbench writes no activity file, so every data input toggles in one clock cycle out of
    # ten, and the timer carries that through the logic and the registers. The timer does not
    # apply the case analysis to activity: the test controls and resets must be held still, or
    # the test clock mux passes less than half of clk_root's edges to the trees.
    set_power_activity -input -activity 0.1 -duty 0.5
    set_power_activity -input_ports [get_ports {test_mode scan_en scan_clk}] -activity 0 -duty 0
    set_power_activity -input_ports [get_ports {rst_root_n rst_half_n rst_qtr_n}] -activity 0 -duty 1
    set report [open $out/cxb_power.rpt w]
    puts $report "corner typical, functional mode, final layout with its parasitics"
    puts $report "activity: 0.1 toggles per clock cycle on every data input, test controls and resets held,\
        propagated by the timer\n"
    with_output_to_variable text {report_power -digits 4}
    puts $report $text
    set macros [get_cells -filter "ref_name =~ fakeram*"]
    foreach macro $macros {
        set clock_pin [get_pins [get_full_name $macro]/clk]
        puts $report "activity at [get_full_name $clock_pin]: [get_property $clock_pin activity]"
    }
    with_output_to_variable text [list report_power -instances $macros -digits 4]
    puts $report $text
    close $report

    # each SRAM against the figure that the grid was sized with
    set estimates {}
    set file [open $::env(CXB_HANDOFF_LIMITS)]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> macro figure]} {
            dict set estimates $macro $figure
        }
    }
    close $file
    set table [open $out/cxb_sram_power.txt w]
    puts $table "instance macro estimate_mw typical_mw"
    set total 0.0
    foreach line [split $text "\n"] {
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 3]]} continue
        set name [lindex $line 4]
        set macro [get_property [get_cells $name] ref_name]
        set figure [expr {[lindex $line 3] * 1e3}]
        set total [expr {$total + $figure}]
        puts $table [format "%s %s %s %.3f" $name $macro [dict get $estimates $macro] $figure]
    }
    if {$total == 0.0} {
        error "handoff: no SRAM in the power report"
    }
    with_output_to_variable text {report_power -digits 6}
    regexp {\nTotal\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> block
    puts $table [format "all_sram - - %.3f" $total]
    puts $table [format "block - - %.3f" [expr {$block * 1e3}]]
    close $table
}
