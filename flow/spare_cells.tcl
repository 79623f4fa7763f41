# spare cell groups for metal-only changes, on a grid over the core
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
set group_width 0
set group_area 0.0
foreach {role cell} $::spare_mix {
    set master [$db findMaster ${cell}_ASAP7_75t_R]
    if {$master eq "NULL"} { error "spare cells: no master ${cell}_ASAP7_75t_R" }
    dict set ::spare_masters $role $master
    incr group_width [$master getWidth]
    set group_area [expr {$group_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# group count from the share of the placed cell area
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

# free stretches of every row: the row less the fixed cells on it (taps, end caps), the macros
# and the placement blockages
set obstacles {}
set fixed_on_row [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
        dict lappend fixed_on_row [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set ::spare_rows {}
set ::spare_free {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set taken [expr {[dict exists $fixed_on_row [$box yMin]] ? [dict get $fixed_on_row [$box yMin]] : {}}]
    foreach obstacle $obstacles {
        lassign $obstacle x0 y0 x1 y1
        if {$y0 < [$box yMax] && $y1 > [$box yMin]} { lappend taken [list $x0 $x1] }
    }
    set free {}
    set start [$box xMin]
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span x0 x1
        if {$x0 > $start} { lappend free [list $start [expr {min($x0, [$box xMax])}]] }
        set start [expr {max($start, $x1)}]
    }
    if {$start < [$box xMax]} { lappend free [list $start [$box xMax]] }
    lappend ::spare_rows [list [$box xMin] [$box yMin] [$box dy] [[$row getSite] getWidth] [$row getOrient]]
    lappend ::spare_free $free
}

# the free place for a group whose centre comes nearest the target, left edge on a site
proc nearest_place {target_x target_y width} {
    set best {}
    set best_distance Inf
    set index 0
    foreach row $::spare_rows free $::spare_free {
        lassign $row origin y height site
        set dy [expr {$y + $height / 2.0 - $target_y}]
        if {abs($dy) < $best_distance} {
            foreach span $free {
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
        incr index
    }
    if {![llength $best]} { error "spare cells: no free place of [expr {$width / 1000.0}] um near $target_x $target_y" }
    return $best
}

# a group at a place: cells abutted west to east, fixed, inputs on the group's own tie cell
proc place_group {index x} {
    set block [ord::get_db_block]
    lassign [lindex $::spare_rows $index] origin y height site orient
    set left $x
    set prefix [format "spare_%02d" [llength $::spare_groups]]
    set low [odb::dbNet_create $block ${prefix}_zero]
    foreach {role cell} $::spare_mix {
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
        # The tree builder stops at a flop that is dont_touch, so the flop is left free. Its
        # clock is tied low, which keeps it off the tree and out of the chains.
        if {$role ne "flop"} { $inst setDoNotTouch 1 }
        set x [expr {$x + [$master getWidth]}]
    }
    $low setDoNotTouch 1

    set split {}
    foreach span [lindex $::spare_free $index] {
        lassign $span x0 x1
        if {$x <= $x0 || $left >= $x1} {
            lappend split $span
            continue
        }
        if {$left > $x0} { lappend split [list $x0 $left] }
        if {$x < $x1} { lappend split [list $x $x1] }
    }
    lset ::spare_free $index $split
    lappend ::spare_groups [list [expr {($left + $x) / 2.0}] [expr {$y + $height / 2.0}]]
}

# grid points off the macros and blockages take a group each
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
        place_group {*}[nearest_place $target_x $target_y $group_width]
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
    place_group {*}[nearest_place {*}$farthest $group_width]
    lassign [lindex $::spare_groups end] gx gy
    set reach [lmap point $points distance $reach {
        lassign $point x y
        expr {min($distance, hypot($gx - $x, $gy - $y))}
    }]
}
set farthest_distance [expr {[tcl::mathfunc::max {*}$reach] / $dbu}]
global_connect

set groups [llength $::spare_groups]
set cells [expr {$groups * [dict size $::spare_masters]}]
puts [format "spare cells: %d groups (%d on a %d x %d grid, %d along the macros), %d cells, %.1f um2,\
    %.2f%% of %.1f um2 of cells; every sampled point of the core within %.1f um of a group" \
    $groups [expr {$groups - $covered_later}] $columns $lines $covered_later $cells [expr {$groups * $group_area}] \
    [expr {100.0 * $groups * $group_area / $cell_area}] $cell_area $farthest_distance]
