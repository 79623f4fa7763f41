# scan chains: a first global placement, then balanced chains stitched by location
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set chain_count $::env(CXB_SCAN_CHAINS)

global_placement -density $::env(PLACE_DENSITY) -overflow 0.3

# scan flops with their places and the cell that drives their clock pin (a clock gate, a divider
# gate or the root); a synchronizer's first stage must not end a chain
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set first_stage [regexp {u_sync\\?[./]meta(\$\S*)?$} [$inst getName]]
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_source none
    if {$clock_net ne "NULL"} {
        foreach iterm [$clock_net getITerms] {
            if {[$iterm isOutputSignal]} { set clock_source [[$iterm getInst] getName] }
        }
    }
    lappend flops [list $inst $x $y $first_stage $clock_source]
}
set total [llength $flops]
if {$total < $chain_count} { error "scan: $total scan flops for $chain_count chains" }

# Along a run, flops are taken window by window, and within a window one clock source after the
# other, the source that ended the last window first. A shift path between two flops behind
# different clock gates sees the skew between their branches: taken in plain order of place, the
# register clock gating's flops changed source at 3,776 of the 12,821 links on layout P5, and most
# of those links took a hold buffer. On P5's placement, windows of 10 um cut that to about 1,350
# for 19% more chain wire.
set window [expr {round($::env(CXB_SCAN_WINDOW) * $dbu)}]
proc by_source {run window} {
    set order {}
    set start [lindex $run 0 2]
    set windows [dict create]
    foreach flop $run {
        dict lappend windows [expr {abs([lindex $flop 2] - $start) / $window}] $flop
    }
    foreach key [lsort -integer [dict keys $windows]] {
        set sources [dict create]
        foreach flop [dict get $windows $key] { dict lappend sources [lindex $flop 4] $flop }
        set names [dict keys $sources]
        set at [lsearch -exact $names $::cxb_last_source]
        if {$at > 0} { set names [linsert [lreplace $names $at $at] 0 $::cxb_last_source] }
        foreach name $names {
            lappend order {*}[dict get $sources $name]
            set ::cxb_last_source $name
        }
    }
    return $order
}

# columns of equal count from west to east, each run up its west half and down its east half
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set column [lrange $flops $first $last]
    set half [expr {[llength $column] / 2}]
    set ::cxb_last_source ""
    set up [by_source [lsort -integer -index 2 [lrange $column 0 [expr {$half - 1}]]] $window]
    set down [by_source [lsort -integer -decreasing -index 2 [lrange $column $half end]] $window]
    set order [concat $up $down]
    if {[lindex $order end 3]} {
        set order [concat [lrange $order 0 end-2] [list [lindex $order end] [lindex $order end-1]]]
    }
    lappend chains $order
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# drivers left without loads by a port that moves to a chain
proc sweep {block net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
        if {[llength $loads]} return
        set drivers [lmap iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
        odb::dbNet_destroy $net
        set net NULL
        foreach driver $drivers {
            set inst [$driver getInst]
            set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { $iterm getNet } else continue }]
            odb::dbInst_destroy $inst
            foreach input $inputs { if {$input ne "NULL"} { set net $input } }
        }
    }
}

set lengths {}
set chain_ends {}
foreach order $chains chain [lsearch -all $chains *] {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    set out [$block findBTerm "scan_out\[$chain\]"]
    set old [$out getNet]
    $out disconnect
    sweep $block $old
    lappend chain_ends $previous
    lappend lengths [llength $order]
}

# scan_en tree: a buffer for each 32 scan enables in chain order, one for each chain above them
set buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set trunk [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]
set scan_en [[$block findBTerm scan_en] getNet]
proc centre {insts} {
    set sx 0; set sy 0
    foreach inst $insts { lassign [$inst getLocation] x y; incr sx $x; incr sy $y }
    list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]
}
set leaves 0
foreach order $chains chain [lsearch -all $chains *] {
    set chain_net [odb::dbNet_create $block "scan_en_chain$chain"]
    set chain_buffer [odb::dbInst_create $block $trunk "scan_en_chain${chain}_buffer"]
    [$chain_buffer findITerm A] connect $scan_en
    [$chain_buffer findITerm Y] connect $chain_net
    set insts [lmap flop $order { lindex $flop 0 }]
    $chain_buffer setLocation {*}[centre $insts]
    $chain_buffer setPlacementStatus PLACED
    for {set first 0} {$first < [llength $insts]} {incr first 32} {
        set group [lrange $insts $first [expr {$first + 31}]]
        set leaf_net [odb::dbNet_create $block "scan_en_chain${chain}_$first"]
        set leaf [odb::dbInst_create $block $buffer "scan_en_chain${chain}_${first}_buffer"]
        [$leaf findITerm A] connect $chain_net
        [$leaf findITerm Y] connect $leaf_net
        foreach inst $group {
            set enable [$inst findITerm SE]
            $enable disconnect
            $enable connect $leaf_net
        }
        $leaf setLocation {*}[centre $group]
        $leaf setPlacementStatus PLACED
        incr leaves
    }
}
# the clock gates' test enables, a buffer for each 16 gates in order of place
set gates {}
foreach iterm [$scan_en getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE"} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend gates [list [expr {$y / 40000}] $x $inst]
}
set gates [lmap gate [lsort -integer -index 1 [lsort -integer -index 0 $gates]] { lindex $gate 2 }]
for {set first 0} {$first < [llength $gates]} {incr first 16} {
    set group [lrange $gates $first [expr {$first + 15}]]
    set leaf_net [odb::dbNet_create $block "scan_en_gates_$first"]
    set leaf [odb::dbInst_create $block $buffer "scan_en_gates_${first}_buffer"]
    [$leaf findITerm A] connect $scan_en
    [$leaf findITerm Y] connect $leaf_net
    foreach inst $group {
        set enable [$inst findITerm SE]
        $enable disconnect
        $enable connect $leaf_net
    }
    $leaf setLocation {*}[centre $group]
    $leaf setPlacementStatus PLACED
}
puts "scan_en: [llength $gates] clock gates behind [expr {([llength $gates] + 15) / 16}] buffers"

# Each chain's end reaches its port through an AND with the chain's scan enable, so scan_out
# stays low in the functional mode as the RTL ties it. Its port buffer comes after global
# placement (scan_port_buffers.tcl), since the flow removes buffers at that point.
set gate [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
foreach end $chain_ends chain [lsearch -all $chain_ends *] {
    set out_net [odb::dbNet_create $block "scan_out_chain$chain"]
    [$block findBTerm "scan_out\[$chain\]"] connect $out_net
    set out_gate [odb::dbInst_create $block $gate "scan_out_chain${chain}_gate"]
    [$out_gate findITerm A] connect $end
    [$out_gate findITerm B] connect [$block findNet "scan_en_chain$chain"]
    [$out_gate findITerm Y] connect $out_net
    foreach iterm [$end getITerms] {
        if {[$iterm isOutputSignal]} { $out_gate setLocation {*}[[$iterm getInst] getLocation] }
    }
    $out_gate setPlacementStatus PLACED
}
global_connect

set changes 0
foreach order $chains {
    foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        if {[lindex $a 4] ne [lindex $b 4]} { incr changes }
    }
}
puts "scan: $changes links between flops of different clock sources"
puts "scan: $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] flops, $total in all"
puts "scan: scan_en tree of $chain_count chain buffers and $leaves leaf buffers"
