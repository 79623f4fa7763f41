# macros: write banks in a row across the north half, read lines as a 2x2 block across the south half
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set core_mid_x [expr {($core_x0 + $core_x1) / 2}]
set core_mid_y [expr {($core_y0 + $core_y1) / 2}]
set channel $::env(CXB_CHANNEL)
set keepout $::env(CXB_KEEPOUT)

# the macro of each wrapper, found by its instance path
set roles {
    wdata0 {u_wcomb u_wdata0}
    wdata1 {u_wcomb u_wdata1}
    wdata2 {u_wcomb u_wdata2}
    wdata3 {u_wcomb u_wdata3}
    addr   {u_wcomb u_addr}
    line0a {u_rob u_line0a}
    line0b {u_rob u_line0b}
    line1a {u_rob u_line1a}
    line1b {u_rob u_line1b}
}
set macro [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set path [split [string map {\\ ""} [$inst getName]] "./"]
    dict for {role wanted} $roles {
        if {[lrange $path 0 1] eq $wanted && [lindex $path end] eq "u_ram"} { dict set macro $role $inst }
    }
}
dict for {role wanted} $roles {
    if {![dict exists $macro $role]} { error "macros: no macro under [join $wanted /]" }
}

proc size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# The kit's macros have every signal pin on the left edge: R0 faces them west, MY east.
set plan [dict create]
proc put {role x y orientation} {
    upvar macro macro plan plan core_x0 core_x0 core_y0 core_y0
    set inst [dict get $macro $role]
    # lower left corner down to whole rows and sites
    set x [expr {$core_x0 + floor(($x - $core_x0) / 0.054) * 0.054}]
    set y [expr {$core_y0 + floor(($y - $core_y0) / 0.27) * 0.27}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
    dict set plan $role [expr {$orientation eq "R0" ? "west" : "east"}]
}

# north row: bank 0 and bank 1 as facing pairs, the address macro east of them facing the packer
lassign [size [dict get $macro wdata0]] data_width data_height
lassign [size [dict get $macro addr]] addr_width addr_height
set pair_width [expr {2 * $data_width + $channel}]
set bank_gap [expr {4 * $keepout + $channel}]
set row_width [expr {2 * $pair_width + $bank_gap + 2 * $keepout + $addr_width}]
set x [expr {$core_mid_x - $row_width / 2}]
set y [expr {$core_y1 - $data_height}]
put wdata0 $x $y MY
put wdata1 [expr {$x + $data_width + $channel}] $y R0
set x [expr {$x + $pair_width + $bank_gap}]
put wdata2 $x $y MY
put wdata3 [expr {$x + $data_width + $channel}] $y R0
set x [expr {$x + $pair_width + 2 * $keepout}]
put addr $x [expr {$core_y1 - $addr_height}] MY

# south block: pair 0 above pair 1, beat 0 west and beat 1 east, pins to the middle channel
lassign [size [dict get $macro line0a]] line_width line_height
set x [expr {$core_mid_x - $line_width - $channel / 2}]
set y [expr {$core_mid_y - $keepout - $line_height}]
put line0a $x $y MY
put line0b [expr {$x + $line_width + $channel}] $y R0
set y [expr {$y - 2 * $keepout - $line_height}]
put line1a $x $y MY
put line1b [expr {$x + $line_width + $channel}] $y R0

# keep-outs on every edge without pins, clipped to the core
set keepouts {}
foreach role [dict keys $roles] {
    set box [[dict get $macro $role] getBBox]
    set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
    set k [expr {round($keepout * $dbu)}]
    set strips [list [list $x0 [expr {$y1}] $x1 [expr {$y1 + $k}]] [list $x0 [expr {$y0 - $k}] $x1 $y0]]
    if {[dict get $plan $role] eq "west"} {
        lappend strips [list $x1 [expr {$y0 - $k}] [expr {$x1 + $k}] [expr {$y1 + $k}]]
    } else {
        lappend strips [list [expr {$x0 - $k}] [expr {$y0 - $k}] $x0 [expr {$y1 + $k}]]
    }
    foreach strip $strips {
        lassign $strip a b c d
        set a [expr {max($a, [$core xMin])}]; set c [expr {min($c, [$core xMax])}]
        set b [expr {max($b, [$core yMin])}]; set d [expr {min($d, [$core yMax])}]
        if {$a < $c && $b < $d} {
            odb::dbBlockage_create $block $a $b $c $d
            lappend keepouts [list $a $b $c $d]
        }
    }
}

# Rows stop at the keep-outs, so the end caps that the tap step puts at each row end stay out of
# them. The tap step itself cuts rows only at the macro edges and their north and south halos.
foreach row [$block getRows] {
    set box [$row getBBox]
    set cuts {}
    foreach keepout $keepouts {
        lassign $keepout a b c d
        if {[$box yMin] < $d && [$box yMax] > $b && $a < [$box xMax] && $c > [$box xMin]} { lappend cuts [list $a $c] }
    }
    if {![llength $cuts]} continue
    set site [$row getSite]
    set step [$row getSpacing]
    lassign [$row getOrigin] origin_x origin_y
    set first 0
    set segments {}
    foreach cut [lsort -integer -index 0 $cuts] {
        lassign $cut a c
        set last [expr {int(floor(double($a - $origin_x) / $step)) - 1}]
        if {$last >= $first} { lappend segments [list $first $last] }
        set first [expr {max($first, int(ceil(double($c - $origin_x) / $step)))}]
    }
    if {$first <= [$row getSiteCount] - 1} { lappend segments [list $first [expr {[$row getSiteCount] - 1}]] }
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    odb::dbRow_destroy $row
    foreach segment $segments index [lsearch -all $segments *] {
        lassign $segment first last
        if {$last - $first < 10} continue
        odb::dbRow_create $block ${name}_$index $site [expr {$origin_x + $first * $step}] $origin_y \
            $orient $direction [expr {$last - $first + 1}] $step
    }
}

# legality: inside the core, no overlap
set boxes [dict map {role inst} $macro { $inst getBBox }]
dict for {role box} $boxes {
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macros: $role lies outside the core"
    }
    dict for {other other_box} $boxes {
        if {$other eq $role} continue
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            error "macros: $role overlaps $other"
        }
    }
    puts [format "macros: %-6s %-28s at %.3f %.3f %s, pins face %s" $role [[dict get $macro $role] getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
        [[dict get $macro $role] getOrient] [dict get $plan $role]]
}
