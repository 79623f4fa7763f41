# edge pins: west and east in the neighbours' orders on M4 and M6, south on M5
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc read_order {path} {
    set groups {{}}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line eq "" || [string index $line 0] eq "#"} continue
        if {$line eq "--"} {
            lappend groups {}
        } else {
            lset groups end [concat [lindex $groups end] [list $line]]
        }
    }
    close $file
    return $groups
}

# tracks of a layer between two coordinates, in dbu
proc tracks {layer low high} {
    set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    if {[[[[ord::get_db] getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
        set all [$grid getGridY]
    } else {
        set all [$grid getGridX]
    }
    lmap position $all { if {$position >= $low && $position <= $high} { set position } else continue }
}

set placed [dict create]

# pins in order at even steps, alternating between layers, each on the nearest free track of its layer
proc place_group {names layers edge low high} {
    upvar placed placed
    set tech [[ord::get_db] getTech]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set count [llength $names]
    set free [dict create]
    foreach layer $layers { dict set free $layer [tracks $layer $low $high] }
    set step [expr {double($high - $low) / $count}]
    foreach name $names order [lsearch -all $names *] {
        if {[dict exists $placed $name]} { error "pins: $name is listed twice" }
        set layer [lindex $layers [expr {$order % [llength $layers]}]]
        # names run from north to south, or from west to east on the south edge
        if {$edge in {west east}} {
            set target [expr {$high - ($order + 0.5) * $step}]
        } else {
            set target [expr {$low + ($order + 0.5) * $step}]
        }
        set tracks [dict get $free $layer]
        if {![llength $tracks]} { error "pins: no track left on $layer of the $edge edge" }
        set best 0
        foreach track $tracks index [lsearch -all $tracks *] {
            if {abs($track - $target) < abs([lindex $tracks $best] - $target)} { set best $index }
        }
        set track [expr {double([lindex $tracks $best]) / $dbu}]
        dict set free $layer [lreplace $tracks $best $best]
        set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
        switch $edge {
            west  { set location [list [expr {[$die xMin] / double($dbu) + 0.2}] $track]; set size [list 0.4 $width] }
            east  { set location [list [expr {[$die xMax] / double($dbu) - 0.2}] $track]; set size [list 0.4 $width] }
            south { set location [list $track [expr {[$die yMin] / double($dbu) + 0.2}]]; set size [list $width 0.4] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        dict set placed $name $edge
    }
}

set gap [expr {2 * $dbu}]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2}]

# west: RX with its XOFF north, TX with its XOFF south
lassign [read_order $::env(CXB_PINS_WEST)] north south
place_group $north {M4 M6} west [expr {$core_mid_y + $gap}] [$core yMax]
place_group $south {M4 M6} west [$core yMin] [expr {$core_mid_y - $gap}]

# east: M2S north, S2M south
lassign [read_order $::env(CXB_PINS_EAST)] north south
place_group $north {M4 M6} east [expr {$core_mid_y + $gap}] [$core yMax]
place_group $south {M4 M6} east [$core yMin] [expr {$core_mid_y - $gap}]

# south: scan west of the middle, clock and resets at it, register port east of it
proc bits {pattern} {
    set names [lmap bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {[string match $pattern $name]} { set name } else continue
    }]
    lsort -dictionary $names
}
set south_west [concat [bits scan_in*] [bits scan_out*] scan_en test_mode scan_clk \
    rst_qtr_n rst_half_n rst_root_n div_sync]
set south_east [concat [bits div_phase*] reg_req reg_we [bits reg_addr*] [bits reg_wdata*] \
    reg_ack [bits reg_rdata*]]
set clock_track [lindex [tracks M5 [expr {$core_mid_x - $dbu}] [expr {$core_mid_x + $dbu}]] 0]
place_pin -pin_name clk_root -layer M5 \
    -location [list [expr {double($clock_track) / $dbu}] [expr {[$die yMin] / double($dbu) + 0.2}]] \
    -pin_size [list [expr {double([[$tech findLayer M5] getWidth]) / $dbu}] 0.4] -force_to_die_boundary
dict set placed clk_root south
place_group $south_west {M5} south [expr {$core_mid_x - 40 * $dbu}] [expr {$clock_track - $gap}]
place_group $south_east {M5} south [expr {$clock_track + $gap}] [expr {$core_mid_x + 40 * $dbu}]

# every port placed once
set missing {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed $name]} { lappend missing $name }
}
if {[llength $missing]} {
    error "pins: no place for [llength $missing] ports, such as [lrange $missing 0 4]"
}
puts "pins: [dict size $placed] ports placed"
