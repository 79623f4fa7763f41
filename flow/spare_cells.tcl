# spare cell groups for metal-only changes, put into free row space once the clock tree is built
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# one group: enough for a register bit with set, write-1-to-clear and hold, its read path, and a
# few gates of detection logic
set ::spare_mix {
    tie_low  TIELOx1
    tie_high TIEHIx1
    flop     SDFHx1
    nand2_0  NAND2x1
    nand2_1  NAND2x1
    and2     AND2x2
    nor2_0   NOR2x1
    nor2_1   NOR2x1
    or2      OR2x2
    inv_0    INVx1
    inv_1    INVx1
    buf      BUFx2
    aoi21    AOI21x1
    oai21    OAI21x1
    aoi22    AOI22x1
    oai22    OAI22x1
}
set group_area 0.0
foreach {role cell} $::spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "spare cells: no master ${cell}_ASAP7_75t_R" }
    dict set ::spare_masters $role $master
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# group count from the share of the cell area
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set wanted [expr {max(1, round($::env(CXB_SPARE_SHARE) / 100.0 * $cell_area / $group_area))}]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set columns [expr {max(1, round(sqrt($wanted * $core_width / $core_height)))}]
set lines [expr {int(ceil($wanted / double($columns)))}]

# clock cells: the drivers of the clock nets, which are the test clock mux, the root buffer, the
# divider and register clock gates and every tree buffer
set clock_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend clock_cells [$iterm getInst] }
    }
}
if {![llength $clock_cells]} { error "spare cells: no clock tree in the design" }

# Space taken on each row: every placed cell, the macros, the placement blockages, and a margin
# around each clock cell. The margin keeps the groups out of the sites that the later repairs and
# legalizations move tree buffers and clock gates into, so the tree stays as it was built.
set row_height [[[lindex [$block getRows] 0] getBBox] dy]
set core_y0 [$core yMin]
set clearance [expr {round($::env(CXB_SPARE_CLEARANCE) * $dbu)}]
set taken_on_row [dict create]
proc take {x0 y0 x1 y1} {
    upvar 1 taken_on_row taken_on_row row_height row_height core_y0 core_y0
    set first [expr {int(floor(double($y0 - $core_y0) / $row_height))}]
    set last [expr {int(ceil(double($y1 - $core_y0) / $row_height)) - 1}]
    for {set row $first} {$row <= $last} {incr row} {
        dict lappend taken_on_row [expr {$core_y0 + $row * $row_height}] [list $x0 $x1]
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst $clock_cells {
    set box [$inst getBBox]
    take [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $row_height}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $row_height}]
}
# The SRAM clock lines are clock nets from one buffer to one pin over up to 40 um. The box between
# their two pins is kept free as well: with groups in it, the lines were routed differently and
# moved the arrivals of the tree nets that feed them by up to 4.3 ps (layout G6).
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getITerms]] != 2} continue
    set points [lmap iterm [$net getITerms] { lrange [$iterm getAvgXY] 1 2 }]
    lassign [lindex $points 0] x0 y0
    lassign [lindex $points 1] x1 y1
    take [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]
}

# free stretches of every row that can hold the narrowest cell of a group
set ::spare_narrowest [tcl::mathfunc::min {*}[lmap master [dict values $::spare_masters] { $master getWidth }]]
set ::spare_rows {}
set ::spare_free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set taken [expr {[dict exists $taken_on_row [$box yMin]] ? [dict get $taken_on_row [$box yMin]] : {}}]
    set free {}
    set start [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span x0 x1
        set x0 [expr {min($x0, [$box xMax])}]
        if {$x0 - $start >= $::spare_narrowest} { lappend free [list $start $x0] }
        set start [expr {max($start, $x1)}]
    }
    if {[$box xMax] - $start >= $::spare_narrowest} { lappend free [list $start [$box xMax]] }
    lappend ::spare_rows [list [$box xMin] [$box yMin] [$box dy] [[$row getSite] getWidth] [$row getOrient]]
    lappend ::spare_free $free
}
set ::spare_order [lsort -integer -index 1 [lmap row $::spare_rows index [lsearch -all $::spare_rows *] {
    list $index [expr {[lindex $row 1] + [lindex $row 2] / 2}]
}]]

# the free place for a cell whose centre comes nearest the target, left edge on a site; the rows
# are searched outwards from the target's height, and a row's distance can be weighted
proc nearest_place {target_x target_y width {row_weight 1.0}} {
    set best {}
    set best_distance Inf
    set middle 0
    foreach entry $::spare_order {
        if {[lindex $entry 1] >= $target_y} break
        incr middle
    }
    foreach step {-1 1} {
        for {set position [expr {$step < 0 ? $middle - 1 : $middle}]} {$position >= 0 && $position < [llength $::spare_order]} \
            {incr position $step} {
            lassign [lindex $::spare_order $position] index centre_y
            set dy [expr {$row_weight * ($centre_y - $target_y)}]
            if {abs($dy) >= $best_distance} break
            lassign [lindex $::spare_rows $index] origin y height site
            foreach span [lindex $::spare_free $index] {
                lassign $span x0 x1
                set first [expr {$origin + int(ceil(($x0 - $origin) / double($site))) * $site}]
                set last [expr {$origin + int(floor(($x1 - $width - $origin) / double($site))) * $site}]
                if {$last < $first} continue
                set x [expr {$origin + round(($target_x - $width / 2.0 - $origin) / double($site)) * $site}]
                set x [expr {min(max($x, $first), $last)}]
                set distance [expr {hypot($x + $width / 2.0 - $target_x, $dy)}]
                if {$distance < $best_distance} {
                    set best_distance $distance
                    set best [list $index $x]
                }
            }
        }
    }
    if {![llength $best]} { error "spare cells: no free place of [expr {$width / 1000.0}] um near $target_x $target_y" }
    return $best
}

# A group at the free place nearest its target: each cell, widest first, takes the free place
# nearest the first cell, with a row counted as four times its height, so that the group packs
# into one row where the row is empty and into the gaps of the rows around it where it is not.
# Cells are fixed and their inputs are on the group's own tie cell.
set ::spare_placing_order [lsort -decreasing -integer -index 1 [lmap {role cell} $::spare_mix {
    list $role [[dict get $::spare_masters $role] getWidth]
}]]
proc place_group {target_x target_y} {
    set block [ord::get_db_block]
    set prefix [format "spare_%02d" [llength $::spare_groups]]
    set low [odb::dbNet_create $block ${prefix}_zero]
    set xs {}
    set ys {}
    set anchor {}
    foreach entry $::spare_placing_order {
        lassign $entry role width
        if {![llength $anchor]} {
            lassign [nearest_place $target_x $target_y $width] index x
        } else {
            lassign [nearest_place {*}$anchor $width 4.0] index x
        }
        lassign [lindex $::spare_rows $index] origin y height site orient
        set master [dict get $::spare_masters $role]
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            if {$role eq "tie_low" && [$iterm isOutputSignal]} { $iterm connect $low }
            if {[$iterm isInputSignal]} { $iterm connect $low }
        }
        $inst setDoNotTouch 1
        if {![llength $anchor]} { set anchor [list [expr {$x + $width / 2.0}] [expr {$y + $height / 2.0}]] }
        lappend xs $x [expr {$x + $width}]
        lappend ys $y [expr {$y + $height}]

        set split {}
        foreach span [lindex $::spare_free $index] {
            lassign $span x0 x1
            if {$x + $width <= $x0 || $x >= $x1} {
                lappend split $span
                continue
            }
            if {$x - $x0 >= $::spare_narrowest} { lappend split [list $x0 $x] }
            if {$x1 - $x - $width >= $::spare_narrowest} { lappend split [list [expr {$x + $width}] $x1] }
        }
        lset ::spare_free $index $split
    }
    $low setDoNotTouch 1
    lappend ::spare_groups [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]]
}

# grid points off the macros and blockages take a group each
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_groups {}
set covered_later 0
for {set line 0} {$line < $lines} {incr line} {
    for {set column 0} {$column < $columns} {incr column} {
        set target_x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / double($columns)}]
        set target_y [expr {[$core yMin] + ($line + 0.5) * [$core dy] / double($lines)}]
        set blocked 0
        foreach obstacle $obstacles {
            lassign $obstacle x0 y0 x1 y1
            if {$target_x >= $x0 && $target_x <= $x1 && $target_y >= $y0 && $target_y <= $y1} { set blocked 1 }
        }
        if {$blocked} {
            incr covered_later
            continue
        }
        place_group $target_x $target_y
    }
}

# Each grid point on a macro is replaced by a group at the free place nearest the point of the
# core that lies farthest from every group so far. A grid point snapped to the nearest free place
# instead would put two groups side by side at one macro edge and leave the far edge bare.
set step [expr {2 * $dbu}]
set points {}
for {set y [expr {[$core yMin] + $step / 2}]} {$y < [$core yMax]} {incr y $step} {
    for {set x [expr {[$core xMin] + $step / 2}]} {$x < [$core xMax]} {incr x $step} {
        lappend points [list $x $y]
    }
}
set reach {}
foreach point $points {
    lassign $point x y
    set distance Inf
    foreach centre $::spare_groups {
        lassign $centre gx gy
        set distance [expr {min($distance, hypot($gx - $x, $gy - $y))}]
    }
    lappend reach $distance
}
for {set added 0} {$added < $covered_later} {incr added} {
    set farthest [lindex $points [lsearch -exact -real $reach [tcl::mathfunc::max {*}$reach]]]
    place_group {*}$farthest
    lassign [lindex $::spare_groups end] gx gy
    set reach [lmap point $points distance $reach {
        lassign $point x y
        expr {min($distance, hypot($gx - $x, $gy - $y))}
    }]
}
set farthest_distance [expr {[tcl::mathfunc::max {*}$reach] / $dbu}]
global_connect
check_placement

# nearest clock cell to a spare cell on the same or a neighbouring row, edge to edge
set nearest Inf
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    set box [$inst getBBox]
    foreach clock $clock_cells {
        set other [$clock getBBox]
        if {[$other yMin] >= [$box yMax] + $row_height || [$other yMax] <= [$box yMin] - $row_height} continue
        set nearest [expr {min($nearest, max([$other xMin] - [$box xMax], [$box xMin] - [$other xMax]))}]
    }
}

set groups [llength $::spare_groups]
set cells [expr {$groups * [dict size $::spare_masters]}]
puts [format "spare cells: %d groups (%d on a %d x %d grid, %d along the macros), %d cells, %.1f um2,\
    %.2f%% of %.1f um2 of cells; every sampled point of the core within %.1f um of a group;\
    no clock cell within %.2f um on the same or a neighbouring row" \
    $groups [expr {$groups - $covered_later}] $columns $lines $covered_later $cells [expr {$groups * $group_area}] \
    [expr {100.0 * $groups * $group_area / $cell_area}] $cell_area $farthest_distance \
    [expr {$nearest / double($dbu)}]]
