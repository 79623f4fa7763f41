# clock arrivals at every register and macro clock pin, in one timing session at the slow corner
# Prints one line a figure; check_clocks.py compares them with the limits.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_def $::env(CHECK_DEF)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# parasitics: a SPEF where given, else extracted from routed wires, else estimated from placement
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        incr routed
    }
}
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
    read_spef $::env(CHECK_SPEF)
    puts "parasitics spef $::env(CHECK_SPEF)"
} elseif {$routed > 0} {
    source $::env(CHECK_RC_TCL)
    extract_parasitics -ext_model_file $::env(CHECK_RCX_RULES)
    puts "parasitics extracted $routed"
} else {
    source $::env(CHECK_RC_TCL)
    estimate_parasitics -placement
    puts "parasitics estimated"
}

# late arrival and clock of every sink
set domains {clk_root clk_half clk_qtr}
array set latency {}
array set domain {}
set unclocked {}
set spares {}
foreach pin [all_registers -clock_pins] {
    # spare flops: clock on their group's tie net
    set net [get_nets -of_objects $pin]
    if {[string match spare_* [get_full_name $pin]] && $net ne "" &&
        [regexp {^spare_\d+_zero$} [get_full_name $net]]} {
        lappend spares [get_full_name $pin]
        continue
    }
    set names [lmap clock [get_property $pin clocks] { get_name $clock }]
    set names [lmap name $names { if {$name in $domains} { set name } else continue }]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $names] != 1 || ![string is double -strict $arrival]} {
        lappend unclocked [get_full_name $pin]
        continue
    }
    set latency($pin) $arrival
    set domain($pin) [lindex $names 0]
}

puts "unclocked [llength $unclocked] [lrange $unclocked 0 2]"
puts "spare [llength $spares]"

# largest clock net, which shows whether a tree is built
array set fanout {}
foreach pin [array names domain] {
    set net [get_full_name [get_nets -of_objects $pin]]
    incr fanout($net)
}
set largest 0
foreach net [array names fanout] {
    if {$fanout($net) > $largest} {
        set largest $fanout($net)
    }
}
puts "largest clock net $largest"

# insertion and skew within each domain
foreach clock $domains {
    set arrivals {}
    foreach pin [array names domain] {
        if {$domain($pin) eq $clock} {
            lappend arrivals $latency($pin)
        }
    }
    if {[llength $arrivals] == 0} {
        puts "domain $clock sinks 0"
        continue
    }
    set arrivals [lsort -real $arrivals]
    puts [format "domain %s sinks %d insertion %.1f earliest %.1f" $clock [llength $arrivals] \
        [lindex $arrivals end] [lindex $arrivals 0]]
}

# Every register that captures from another ratio is found from its worst path, and every
# register in its fan-in on the launching clock then starts a timed path to it, so each pair of
# launch and capture pins is measured once. Scan inputs are left out: they carry data only in
# shift mode, where scan_clk drives all three trees.
foreach launch $domains {
    foreach capture $domains {
        if {$launch eq $capture} continue
        set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
            -group_path_count 10000000 -endpoint_path_count 1]
        set pairs 0
        set ports 0
        set scan 0
        set gates 0
        set worst -1.0
        set worst_pair {}
        foreach end $ends {
            if {[sta::Pin_is_top_level_port [$end pin]]} {
                incr ports
                continue
            }
            if {[get_property [$end pin] lib_pin_name] eq "SI"} {
                incr scan
                continue
            }
            set capture_pin [sta::Path_pin [$end target_clk_path]]
            # A clock gate's enable is captured at the gate's own clock pin, which is no register. The
            # timer aborted on queries at or next to that pin, so such an end takes its worst path's
            # own clock skew.
            if {![info exists latency($capture_pin)]} {
                set skew [expr {abs([sta::time_sta_ui [sta::PathEnd_clk_skew $end]])}]
                incr gates
                incr pairs
                if {$skew > $worst} {
                    set worst $skew
                    set worst_pair [list enable_path [get_full_name $capture_pin]]
                }
                continue
            }
            foreach start [get_fanin -to [$end pin] -startpoints_only -flat] {
                if {![info exists domain($start)] || $domain($start) ne $launch} continue
                incr pairs
                set skew [expr {abs($latency($capture_pin) - $latency($start))}]
                if {$skew > $worst} {
                    set worst $skew
                    set worst_pair [list [get_full_name $start] [get_full_name $capture_pin]]
                }
            }
        }
        puts [format "cross %s %s endpoints %d pairs %d ports %d scan %d worst %.1f from %s to %s" $launch \
            $capture [llength $ends] $pairs $ports $scan $worst [lindex $worst_pair 0] [lindex $worst_pair 1]]
        puts "cross $launch $capture gate clock pins $gates"
    }
}
puts "done"
