# A port buffer beside each scan_out pin, between the chain-end gate and the port. The flow's own
# port buffering passes these ports by, since the functional mode's case analysis holds them low.
set block [ord::get_db_block]
set core [$block getCoreArea]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
    if {![string match {scan_out\[*\]} [$bterm getName]]} continue
    set port_net [$bterm getNet]
    if {$port_net eq "NULL"} { error "scan port buffers: [$bterm getName] has no net" }
    set drivers [lmap iterm [$port_net getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }]
    if {[llength $drivers] != 1} { error "scan port buffers: [$bterm getName] has [llength $drivers] drivers" }
    set driver [lindex $drivers 0]
    if {[string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set name [string map {[ _ ] ""} [$bterm getName]]
    set inner [odb::dbNet_create $block "${name}_unbuffered"]
    $driver disconnect
    $driver connect $inner
    set buffer [odb::dbInst_create $block $port_buffer "${name}_port_buffer"]
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $port_net
    set pins [$bterm getBPins]
    if {![llength $pins]} { error "scan port buffers: [$bterm getName] has no pin" }
    set box [[lindex $pins 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_buffer getWidth])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_buffer getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
}
if {$added != 16} { error "scan port buffers: $added added, 16 expected" }
global_connect
puts "scan port buffers: $added added"
