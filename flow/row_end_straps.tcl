# Rows beside a macro end up to 5 um past the last strap pair, and those rail ends gave the
# block's worst drop (tree buffers at the ends of rows west of the read-line macros). The grid is
# built again with a pair of its own at every row end beside a macro that lies more than 1.5 um
# from the strap grid. The pairs come after the clock tree, so the placement and the tree stay
# as they were built, and only the routing sees them.
pdngen -ripup
source [file join [file dirname [info script]] pdn.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set row_ends {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set x0 [expr {[$box xMin] / double($dbu)}]
    set x1 [expr {[$box xMax] / double($dbu)}]
    if {$x0 > $core_x0 + 0.1} { lappend row_ends [list west $x0 $x1] }
    if {$x1 < $core_x1 - 0.1} { lappend row_ends [list east $x1 $x0] }
}

# the grid's M5 pairs have their first strap at 0.300 um plus whole pitches, the second 0.192 um east
set end_offsets {}
foreach end [lsort -unique $row_ends] {
    lassign $end side x far
    set first [expr {$x - $core_x0 - 0.300}]
    set inside [expr {$side eq "west" ? ceil($first / 5.4) : floor(($first - 0.192) / 5.4)}]
    set nearest [expr {$core_x0 + 0.300 + 0.096 + 5.4 * $inside}]
    if {abs($nearest - $x) <= 1.5 || abs($nearest - $x) >= abs($far - $x)} continue
    set offset [expr {$side eq "west" ? $x - $core_x0 + 0.36 : $x - $core_x0 - 0.55}]
    lappend end_offsets [expr {round($offset * 1000) / 1000.0}]
}
foreach offset [lsort -real -unique $end_offsets] {
    add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset $offset -number_of_straps 1
}
pdngen
puts "row end straps: [llength [lsort -unique $end_offsets]] pairs"
