# after the tree: SRAM clocks on the register tree, constraints against the built tree, repair
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# nets of the root tree: every net reached from the root buffer through buffers and inverters
# alone, with its driver, and the plain registers that the tree clocks
set root_buffer [$block findInst $::cxb_root_buffer]
set tree [dict create [output_net $root_buffer] $root_buffer]
set registers 0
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
            if {$next ne "NULL"} {
                dict set tree $next $inst
                lappend queue $next
            }
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master]} {
            incr registers
        }
    }
}
if {!$registers} { error "clock: the root tree clocks no register" }

# arrivals on the built tree, with the clocks propagated over placement parasitics
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
    if {[lmap clock [get_property $pin clocks] { get_name $clock }] ne "clk_root"} continue
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} { lappend arrivals $arrival }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]

# Each SRAM clock pin is driven along a line of buffers, one every 40 um at most, from the root
# tree net whose estimated arrival at the pin comes nearest the middle of the root registers'
# arrivals. A stage is estimated at 15 ps for the buffer and 0.0055 ps per square micron of its
# wire, which fits the single copies of layouts S1 and G1 (26 ps over 72 um, 20 ps over 60 um).
# The write-data and address macros have their clock pins on the north edge of the core, and the
# address macro is about 80 um from the nearest register leaf: a copy of that leaf beside it
# clocked the three macros east of the bank gap 8 to 17 ps after the latest register.
set buffer_master [$root_buffer getMaster]
# The lines are drawn at double spacing, as the tree's upper levels are. At plain spacing their
# arrivals moved by up to 3.5 ps between layouts G5 and its bare twin, which differ only in the
# spare cells that global routing starts with.
create_ndr -name cxb_sram_clock -width {M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032} \
    -spacing {M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.064 M7 0.064}
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { $inst getBBox } else continue }]
proc stage_estimate {distance} {
    set stages [expr {max(1, int(ceil($distance / 40.0)))}]
    list $stages [expr {$stages * (15.0 + 0.0055 * pow($distance / $stages, 2))}]
}
proc off_macros {x y macros margin} {
    foreach box $macros {
        if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} continue
        set moves [list [list [expr {[$box xMin] - $margin}] $y [expr {$x - [$box xMin]}]] \
            [list [expr {[$box xMax] + $margin}] $y [expr {[$box xMax] - $x}]] \
            [list $x [expr {[$box yMin] - $margin}] [expr {$y - [$box yMin]}]] \
            [list $x [expr {[$box yMax] + $margin}] [expr {[$box yMax] - $y}]]]
        lassign [lindex [lsort -real -index 2 $moves] 0] x y
    }
    list $x $y
}
foreach entry $::cxb_sram_clocks {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [lrange [$iterm getAvgXY] 1 2] x y
    set best NULL
    dict for {net driver} $tree {
        set arrival [get_property [get_pins -of_objects [get_nets [$net getName]] -filter "direction == output"] \
            arrival_max_rise]
        if {![string is double -strict $arrival]} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        lassign [stage_estimate $distance] stages delay
        set estimate [expr {$arrival + $delay}]
        if {$best eq "NULL" || abs($estimate - $target) < abs($best_estimate - $target)} {
            set best $net
            set best_estimate $estimate
            set best_distance $distance
            set best_stages $stages
            set best_start [list $dx $dy]
        }
    }
    if {$best eq "NULL"} { error "clock: no root tree net for $inst_name" }
    set name "[string map {. _} $inst_name]_clock"
    set feed $best
    lassign $best_start sx sy
    for {set stage 1} {$stage <= $best_stages} {incr stage} {
        set buffer [odb::dbInst_create $block $buffer_master ${name}_buffer_$stage]
        set net [odb::dbNet_create $block ${name}_$stage]
        $net setSigType CLOCK
        assign_ndr -ndr cxb_sram_clock -net [$net getName]
        foreach pin [$buffer getITerms] {
            if {[$pin isInputSignal]} { $pin connect $feed }
            if {[$pin isOutputSignal]} { $pin connect $net }
        }
        set fraction [expr {double($stage) / $best_stages}]
        lassign [off_macros [expr {round($sx + ($x - $sx) * $fraction)}] [expr {round($sy + ($y - $sy) * $fraction)}] \
            $macros [expr {$dbu}]] bx by
        $buffer setLocation $bx $by
        $buffer setPlacementStatus PLACED
        set feed $net
    }
    $iterm connect $feed
    puts [format "clock: %s/%s on %d %s, fed from %s %.1f um away, estimated %.1f ps against %.1f ps" \
        $inst_name $pin_name $best_stages [$buffer_master getName] [$best getName] $best_distance $best_estimate $target]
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
