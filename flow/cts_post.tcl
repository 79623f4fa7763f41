# after the tree: SRAM clocks on the register tree, constraints against the built tree, repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# register leaves of the root tree: nets reached from the root buffer through buffers and
# inverters alone that clock plain registers, with the driver of each
set root_buffer [$block findInst $::cxb_root_buffer]
set leaves [dict create]
set queue [list [output_net $root_buffer]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|CKINV|INV)} $master]} {
            set next [output_net $inst]
            if {$next ne "NULL"} { lappend queue $next }
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
            foreach driver [$net getITerms] {
                if {[$driver isOutputSignal]} { dict set leaves $net [$driver getInst] }
            }
        }
    }
}
if {![dict size $leaves]} { error "clock: the root tree has no register leaves" }

# Each SRAM clock pin gets a copy of the nearest leaf buffer, fed from the same net and placed
# beside it, so the macro is clocked with the registers around it.
foreach entry $::cxb_sram_clocks {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set best NULL
    dict for {net driver} $leaves {
        lassign [$driver getLocation] dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    set feed [[lindex [lmap i [$best getITerms] { if {[$i isInputSignal]} { set i } else continue }] 0] getNet]
    set name "[string map {. _} $inst_name]_clock"
    set buffer [odb::dbInst_create $block [$best getMaster] ${name}_buffer]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    foreach pin [$buffer getITerms] {
        if {[$pin isInputSignal]} { $pin connect $feed }
        if {[$pin isOutputSignal]} { $pin connect $net }
    }
    $iterm connect $net
    $buffer setLocation {*}[$best getLocation]
    $buffer setPlacementStatus PLACED
    puts [format "clock: %s/%s on %s beside it, fed as %s %.1f um away" $inst_name $pin_name \
        [[$best getMaster] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}
global_connect
detailed_placement

# The trunk from the mux to the root buffer crosses half the core. At the tree's width its far end
# rose in 72 ps, so it is drawn at three times the width.
set trunk [[[$block findInst $::cxb_root_buffer] findITerm A] getNet]
create_ndr -name cxb_trunk -width {M5 0.072 M6 0.096 M7 0.096} -spacing {M5 0.048 M6 0.064 M7 0.064}
assign_ndr -ndr cxb_trunk -net [$trunk getName]

# port budgets follow the built tree
set ::clock_tree_built 1
read_sdc $::env(CXB_SDC_FUNC)
set_propagated_clock [all_clocks]
# The shift and capture modes time the resets as plain inputs on scan_clk, so the flow repairs
# their hold too.
unset_path_exceptions -hold -from [get_ports {rst_root_n rst_half_n rst_qtr_n}]
estimate_parasitics -placement

# hold repair takes the layout tool's hold options (LAYOUT_HOLD_ARGS, tools/tools.mk)
repair_timing_helper {*}$::env(LAYOUT_HOLD_ARGS)
detailed_placement
estimate_parasitics -placement

# insertion delay and skew of each clock
file mkdir $::env(CXB_REPORTS)
set report [open $::env(CXB_REPORTS)/cts_clocks.txt w]
foreach corner $::env(CORNERS) {
    foreach command {report_clock_latency report_clock_skew {report_clock_skew -hold}} {
        with_output_to_variable text { {*}$command -scenes $corner }
        puts $report "$corner: $command\n$text"
    }
}
close $report
