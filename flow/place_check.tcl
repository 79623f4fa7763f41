source [file join [file dirname [info script]] scan_port_buffers.tcl]

# placement gate: every endpoint constrained, every constraint matched, macros legal, supplies connected
set block [ord::get_db_block]
set faults {}

# constraints, read again to see what they match
foreach sdc [list $::env(CXB_SDC_SHIFT) $::env(CXB_SDC_CAPTURE) $::env(CXB_SDC_FUNC)] {
    with_output_to_variable text { read_sdc $sdc }
    foreach line [split $text "\n"] {
        if {[regexp {not found|does nothing|matches nothing|STA-0366|STA-0471|Error} $line]} {
            lappend faults "[file tail $sdc]: [string trim $line]"
        }
    }
}

# functional constraints: no endpoint, port or register left without a check
with_output_to_variable text { check_setup -verbose }
set warnings {}
foreach line [split $text "\n"] {
    if {[string match Warning* $line]} {
        lappend warnings $line {}
    } elseif {[llength $warnings] && [string trim $line] ne ""} {
        lset warnings end [concat [lindex $warnings end] [list [string trim $line]]]
    }
}
foreach {line items} $warnings {
    lappend faults "check_setup: $line"
}

# macros: fixed, on the manufacturing grid, inside the core, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend faults "$name is not fixed" }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} { lappend faults "$name is off the manufacturing grid" }
    if {[$inst getOrient] ni {R0 MY}} { lappend faults "$name has orientation [$inst getOrient]" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other getName]"
        }
    }
}

# supplies: every supply pin on its net; cells are not on rows yet, so the grid is checked with the macros
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {with_output_to_variable text { check_power_grid -net $net -floorplanning }} message]} {
        lappend faults "$net: $message"
    } elseif {[regexp {Unconnected|cut off|Cut off} $text]} {
        lappend faults "$net: the grid misses some supply pins"
    }
}

if {[llength $faults]} {
    foreach fault [lrange $faults 0 19] { puts "place check: $fault" }
    error "place check: [llength $faults] faults"
}
puts "place check: constraints matched, every endpoint constrained, [llength $macros] macros legal, supplies connected"

# placed timing by clock, ideal clocks
file mkdir $::env(CXB_REPORTS)
set report [open $::env(CXB_REPORTS)/place_timing.txt w]
with_output_to_variable ends { report_checks -path_delay max -group_path_count 100000 -format end -slack_max 0 }
set group ""
set totals [dict create]
foreach line [split $ends "\n"] {
    if {[regexp {group (\S+)} $line -> group]} continue
    if {[regexp {^(\S+).*\s(-[0-9.]+) \(VIOLATED\)} $line -> endpoint slack]} {
        dict lappend totals $group $slack
    }
}
foreach clock {clk_root clk_half clk_qtr} {
    set slacks [expr {[dict exists $totals $clock] ? [dict get $totals $clock] : {}}]
    set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0}]
    set total [expr {[llength $slacks] ? [tcl::mathop::+ {*}$slacks] : 0}]
    puts $report [format "%-9s WNS %8.1f ps  TNS %10.1f ps  %d failing endpoints" $clock $worst $total [llength $slacks]]
}
with_output_to_variable paths { report_checks -path_delay max -group_path_count 5 -format end }
puts $report $paths
with_output_to_variable paths { report_checks -path_delay max -group_path_count 1 -fields {fanout} }
puts $report $paths
close $report
