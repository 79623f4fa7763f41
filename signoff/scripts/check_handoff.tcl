# budgets, paths and sample port timing of the routed block at one corner, for check_handoff.py
# Prints one line a figure.

foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
    read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design cxb

# every port delay of the constraints, with its clock
rename set_input_delay check_set_input_delay
rename set_output_delay check_set_output_delay
proc record_budget {direction arguments} {
    set at [lsearch -exact $arguments -clock]
    set clock [expr {$at < 0 ? "none" : [lindex $arguments $at+1]}]
    foreach object [lindex $arguments end] {
        if {[catch {get_full_name $object} name]} {
            set name $object
        }
        set ::budget($name) [list $direction $clock]
    }
}
proc set_input_delay {args} {
    record_budget input $args
    uplevel 1 [list check_set_input_delay {*}$args]
}
proc set_output_delay {args} {
    record_budget output $args
    uplevel 1 [list check_set_output_delay {*}$args]
}

# Without a built tree the budgets take no reference pin, so that the sample ports below can be
# given new delays; a delay with a reference pin can't be replaced in this timer.
set ::clock_tree_built 0
read_sdc $::env(CHECK_SDC)
rename set_input_delay {}
rename set_output_delay {}
rename check_set_input_delay set_input_delay
rename check_set_output_delay set_output_delay
set_propagated_clock [all_clocks]
read_spef $::env(CHECK_SPEF)

foreach name [lsort [array names ::budget]] {
    puts "budget $name [join $::budget($name)]"
}

# paths of budgeted ports that the timing view gives no arc
foreach name $::env(CHECK_NO_ARC) {
    if {![info exists ::budget($name)]} continue
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -path_delay min_max]
    } else {
        set paths [find_timing_paths -to $port -path_delay min_max]
    }
    puts "paths $name [llength $paths]"
}

# sample ports, launched or captured at the clk_root pin
# The view counts no uncertainty, and no reconvergence credit: an input's data has no clock path
# inside the block, although its clock here is a generated one with a source latency.
set_clock_uncertainty 0 [all_clocks]
set sta_crpr_enabled 0
set load $::env(CHECK_LOAD)
foreach name $::env(CHECK_SAMPLES) {
    lassign $::budget($name) direction clock
    if {$direction eq "input"} {
        set_input_delay 0 -source_latency_included -clock $clock [get_ports $name]
    } else {
        set_output_delay 0 -clock $clock [get_ports $name]
        set_load $load [get_ports $name]
    }
}

# setup and hold, with the derates of the constraints, as the view's checks include them
# A search frees the paths of the one before, so each figure is read at once.
proc worst {name side figure} {
    set path [lindex [find_timing_paths {*}$side [get_ports $name]] 0]
    if {$path eq ""} {
        return ""
    }
    if {$figure eq "slack"} {
        return [get_property $path slack]
    }
    get_property [lindex [get_property $path points] end] arrival
}
foreach name $::env(CHECK_SAMPLES) {
    lassign $::budget($name) direction clock
    if {$direction ne "input"} continue
    set period [get_property [get_clocks $clock] period]
    set setup [worst $name {-path_delay max -from} slack]
    set hold [worst $name {-path_delay min -from} slack]
    if {$setup eq "" || $hold eq ""} {
        puts "sample $name no path"
        continue
    }
    puts [format "sample %s setup %.3f hold %.3f" $name [expr {$period - $setup}] [expr {-$hold}]]
}

# clock to output without derates, which the top applies to the view's arcs as to any cell
unset_timing_derate
foreach name $::env(CHECK_SAMPLES) {
    lassign $::budget($name) direction clock
    if {$direction ne "output"} continue
    set late [worst $name {-path_delay max -to} arrival]
    set early [worst $name {-path_delay min -to} arrival]
    if {$late eq "" || $early eq ""} {
        puts "sample $name no path"
        continue
    }
    puts [format "sample %s late %.3f early %.3f" $name $late $early]
}
puts done
