# clock structure before the tree: test clock mux at the south entry, root buffer and both divider
# gates at the centre, SRAM clock pins taken off the root net
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# clock wires run on M5
set_wire_rc -clock -layer M5

proc clock_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "clock: no instance $name" }
    return $inst
}

# a cell on the row nearest y, its left edge on the site nearest x, fixed in place
proc fix_at {inst x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set best NULL
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {$x < [$box xMin] || $x > [$box xMax]} continue
        if {$best eq "NULL" || abs([$box yMin] - $y) < abs([[$best getBBox] yMin] - $y)} { set best $row }
    }
    if {$best eq "NULL"} { error "clock: no row under [$inst getName]" }
    set box [$best getBBox]
    set site [[$best getSite] getWidth]
    set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
    $inst setPlacementStatus PLACED
    $inst setOrient [$best getOrient]
    $inst setLocation $x [$box yMin]
    $inst setPlacementStatus LOCKED
}

set core_mid_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set core_mid_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# Every cell on the way to a sink is in the tree's insertion delay: the mux and the clock gates
# that synthesis gives in RVT are taken to the tree's threshold.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICGx[0-9]+)_ASAP7_75t_R$} $master -> size]} {
        replace_cell [$inst getName] ${size}_ASAP7_75t_SL
    }
}
replace_cell u_clkgen.u_mux.u_cell AO22x2_ASAP7_75t_SL

# test clock mux on the first rows above the clock pin
set mux [clock_cell u_clkgen.u_mux.u_cell]
set select [clock_cell u_clkgen.u_mux.u_select]
set pin [lindex [[$block findBTerm clk_root] getBPins] 0]
set pin_x [expr {([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2.0 / $dbu}]
fix_at $mux [expr {$pin_x - 0.3}] $core_y0
fix_at $select [expr {$pin_x - 0.3}] [expr {$core_y0 + 0.27}]

# SRAM clock pins, to be hung on the register tree once it is built
set root_net [[$mux findITerm Y] getNet]
set ::cxb_sram_clocks {}
foreach iterm [$root_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend ::cxb_sram_clocks [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}

# root buffer at the centre, driving every sink of the root net; the mux drives only the trunk to it
insert_buffer -net [$root_net getName] -buffer_cell $::env(CXB_CLOCK_ROOT_CELL) \
    -location [list $core_mid_x $core_mid_y] -buffer_name clk_root_buffer -net_name clk_root_tree
foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} { set root_buffer [$iterm getInst] }
}
fix_at $root_buffer [expr {$core_mid_x - 0.5}] $core_mid_y
set ::cxb_root_buffer [$root_buffer getName]

# divider gates beside the root buffer, half to the west and quarter to the east
set half_gate [clock_cell u_clkgen.u_gate_half.u_cell]
set qtr_gate [clock_cell u_clkgen.u_gate_qtr.u_cell]
fix_at $half_gate [expr {$core_mid_x - 2.5}] $core_mid_y
fix_at $qtr_gate [expr {$core_mid_x + 1.5}] $core_mid_y

# fixed cells stay through the tree and every repair
set_dont_touch [list [get_cells u_clkgen.u_mux.u_cell] [get_cells u_clkgen.u_mux.u_select] \
    [get_cells [$root_buffer getName]] [get_cells u_clkgen.u_gate_half.u_cell] [get_cells u_clkgen.u_gate_qtr.u_cell]]
detailed_placement

puts [format "clock: mux at %.2f %.2f, root buffer %s at %.2f %.2f, %d SRAM clock pins off the tree" \
    {*}[lmap v [$mux getLocation] { expr {$v / double($dbu)} }] [[$root_buffer getMaster] getName] \
    {*}[lmap v [$root_buffer getLocation] { expr {$v / double($dbu)} }] [llength $::cxb_sram_clocks]]
