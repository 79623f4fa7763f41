# outline from the synthesized area: cells and macros at the starting utilization
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {$site eq "NULL"} { set site [$lib findSite $::env(PLACE_SITE)] }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# a plain flop counts at the area of the scan twin that replaces it after the floorplan
source [file join [file dirname [info script]] scan_twins.tcl]
set cell_area 0.0
set macro_area 0.0
set twinned 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(DFF[HL]QNx\d)_ASAP7_75t_(\w+)$} [$master getName] -> kind flavor] &&
        [dict exists $::cxb_scan_twins $kind]} {
        set twin [[ord::get_db] findMaster "[dict get $::cxb_scan_twins $kind]_ASAP7_75t_$flavor"]
        if {$twin eq "NULL"} { error "floorplan: no scan twin of [$master getName]" }
        set master $twin
        incr twinned
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization [expr {$::env(CXB_UTILIZATION) / 100.0}]
set aspect $::env(CXB_ASPECT)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

# width in whole sites, height in whole rows, as near the aspect as the grid allows
set width [expr {round(sqrt($core_target / $aspect) / $site_width) * $site_width}]
set height [expr {round($aspect * $width / $row_height) * $row_height}]

# the outline frozen at RTL freeze stands once it is given
if {[info exists ::env(CXB_CORE_SIZE)] && $::env(CXB_CORE_SIZE) ne ""} {
    lassign $::env(CXB_CORE_SIZE) width height
}

# margin for the edge pins, in whole rows
set margin [expr {8 * $row_height}]
set die_width [expr {$width + 2 * $margin}]
set die_height [expr {$height + 2 * $margin}]

set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
set ::env(DIE_AREA) [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $die_height]

puts [format "floorplan: cells %.1f um2 (%d flops at their scan twins' area), macros %.1f um2" $cell_area $twinned $macro_area]
puts [format "floorplan: core %.3f x %.3f um (height/width %.3f), utilization %.1f%%" \
    $width $height [expr {$height / $width}] [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}]]
puts [format "floorplan: die %.3f x %.3f um" $die_width $die_height]
puts "floorplan: CORE_AREA $::env(CORE_AREA)"
puts "floorplan: DIE_AREA $::env(DIE_AREA)"
