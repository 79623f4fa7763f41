# last repairs on the routed database, one mode a pass: extracted timing, repair of what misses
# its aim, and the changed nets routed again
source $::env(SCRIPTS_DIR)/load.tcl
set mode $::env(CXB_ECO_MODE)
if {$mode in {shift capture}} {
    # The test constraints set their port budgets against the built tree, so they are read
    # through a file that says the tree is built.
    set sdc $::env(RESULTS_DIR)/5_3_eco_${mode}_in.sdc
    set out [open $sdc w]
    puts $out "set ::clock_tree_built 1\nsource $::env(CXB_SDC_[string toupper $mode])"
    close $out
    load_design $::env(CXB_ECO_FROM).odb [file tail $sdc]
} else {
    load_design $::env(CXB_ECO_FROM).odb 5_1_grt.sdc
}
# scan_en is held at 0 in the functional mode, and a held net shows no slew, so the tree that fans
# it out to the scan flops and clock gates would never be repaired for slew. It is freed for the
# electrical figures and the slew repair alone: freed during the hold repair as well, it opened
# the shift paths to functional-mode hold repair, which sign-off does not time (layout P5 took
# about 1,400 hold buffers more than P3 so).
proc scan_en_free {free} {
    if {$::env(CXB_ECO_MODE) ne "func"} return
    if {$free} {
        unset_case_analysis [get_ports scan_en]
    } else {
        set_case_analysis 0 [get_ports scan_en]
    }
}
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set spef $::env(RESULTS_DIR)/$::env(CXB_ECO_TO).spef

define_process_corner -ext_model_index 0 X
proc extract {spef} {
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc figures {} {
    set timing [list setup_wns [worst_slack -max] setup_tns [total_negative_slack -max] \
        setup_ends [sta::endpoint_violation_count max] hold_wns [worst_slack -min] \
        hold_tns [total_negative_slack -min] hold_ends [sta::endpoint_violation_count min]]
    scan_en_free 1
    set electrical [list slew [sta::max_slew_violation_count] \
        capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]]
    scan_en_free 0
    concat $timing $electrical
}

# Hold is repaired up to the margin wherever it has fallen under the aim: the routed block keeps
# some picoseconds in hand for a top that times it flat.
proc failing {figures} {
    expr {[dict get $figures setup_ends] || [dict get $figures hold_wns] < $::env(CXB_ECO_HOLD_AIM) ||
        [dict get $figures slew] || [dict get $figures capacitance] || [dict get $figures fanout]}
}

# signal nets that the router's last report names in a violation: their wires go and they are
# routed again around what is fixed there (supply nets and macro blockages are left as they are)
proc knot_nets {block report} {
    if {![file exists $report]} { error "eco: no router report $report" }
    set names [dict create]
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
        foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {\\ ""} $name]] }
            if {$net eq "NULL"} { error "eco: the router report names net $name, which the database lacks" }
            if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} { dict set names $name $net }
        }
    }
    close $in
    return $names
}

extract $spef
set before [figures]
set after $before
set nets [dict create]
set started 0

if {[failing $before]} {
    # where every cell stands, to find what the repair touched
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    }

    global_route -start_incremental
    set started 1
    if {$mode in {shift capture}} {
        repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) {*}$::env(LAYOUT_HOLD_ARGS)
    } else {
        scan_en_free 1
        repair_design_helper
        scan_en_free 0
        repair_timing_helper {*}$::env(LAYOUT_HOLD_ARGS)
    }
    detailed_placement

    # wires of every net at a new, resized or moved cell go, and those nets are routed again
    foreach inst [$block getInsts] {
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        set name [$inst getName]
        if {[dict exists $placed $name] && [dict get $placed $name] eq $now} continue
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
        }
    }
}

set knots [knot_nets $block $::env(REPORTS_DIR)/$::env(CXB_ECO_DRC_IN)]
puts "eco: [dict size $knots] signal nets in the router's remaining violations: [dict keys $knots]"
if {[dict size $knots] && !$started} {
    global_route -start_incremental
    set started 1
}
set nets [dict merge $nets $knots]

set changed [dict size $nets]
if {$started} {
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/$::env(CXB_ECO_TO)_drc.rpt -verbose 1
    set left [knot_nets $block $::env(REPORTS_DIR)/$::env(CXB_ECO_TO)_drc.rpt]
    puts "eco: [dict size $left] signal nets left in violations after the ECO route: [dict keys $left]"

    extract $spef
    set after [figures]
}

# the next pass reads the violations that this database still has
if {!$started} {
    file copy -force $::env(REPORTS_DIR)/$::env(CXB_ECO_DRC_IN) $::env(REPORTS_DIR)/$::env(CXB_ECO_TO)_drc.rpt
}

# before and after, in ps
file mkdir $::env(CXB_REPORTS)
set report [open $::env(CXB_REPORTS)/eco_$mode.txt w]
puts $report [format "%-12s %12s %12s" figure before after]
foreach key [dict keys $before] {
    puts $report [format "%-12s %12s %12s" $key [dict get $before $key] [dict get $after $key]]
}
puts $report "nets routed again: $changed ([dict size $knots] of them for the router's violations)"
close $report
puts "eco $mode: [expr {$changed ? "$changed nets routed again" : "nothing to repair"}]"

write_db $::env(RESULTS_DIR)/$::env(CXB_ECO_TO).odb
# the stages after this one read the functional constraints under the stage's name
if {$mode eq "func"} {
    write_sdc -no_timestamp $::env(RESULTS_DIR)/5_3_eco.sdc
}
