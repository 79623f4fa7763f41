# worst port slacks of the routed block under one standalone hand-off SDC, read alone, for check_handoff.py
# Prints one line a port group.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design cxb
read_spef $::env(CHECK_SPEF)
read_sdc $::env(CHECK_SDC)
if {[info commands at_mean_arrival] ne "" || [info exists ::clock_tree_built]} {
    error "the standalone SDC loaded the sign-off procedures"
}

# A full update first: a path search through many ports in a graph not yet timed took minutes a group.
report_worst_slack -max -digits 3
set file [open $::env(CHECK_GROUPS)]
foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] ne "ports"} continue
    set group [lindex $line 1]
    set names [lrange $line 2 end]
    set text "group $group [llength $names]"
    foreach side {max min} {
        set worst ""
        foreach path [find_timing_paths -through [get_ports $names] -path_delay $side -group_path_count 1 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
            }
        }
        if {$worst eq ""} {
            append text " none"
        } else {
            append text " [format %.3f $worst]"
        }
    }
    puts $text
}
close $file
puts "done"
