# timing view of the final layout at one corner, in a session of its own
set corner $::env(CXB_HANDOFF_CORNER)
set out $::env(CXB_HANDOFF_DIR)
set libraries [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# constraints against the built tree, parasitics of the final layout
set ::clock_tree_built 1
read_sdc $::env(CXB_HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name cxb_$corner $out/cxb_$corner.lib

proc microns {value origin} {
    format %.3f [expr {double($value - $origin) / $::dbu}]
}

# netlist for LVS and the abstract, once
if {$corner eq "slow"} {
    write_verilog -include_pwr_gnd $out/cxb_lvs.v

    # abstract
    # The stock abstract blocks every layer over the whole die, M8 and M9 too, and gives the supplies
    # only their M9 pins. The top routes signals on M1 to M7 around the block and joins its grid on
    # M8 and M9, so only M1 to M7 are blocked and both supply layers become pins.
    write_abstract_lef -bloat_occupied_layers $out/cxb_stock.lef
    set file [open $out/cxb_stock.lef]
    set text [read $file]
    close $file

    set block [ord::get_db_block]
    set ::dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]

    # M8 straps of each supply, as pin shapes beside its M9 ones
    foreach net_name {VDD VSS} {
        set rects {}
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                lappend rects "        RECT  [microns [$box xMin] [$die xMin]] [microns [$box yMin] [$die yMin]]\
                    [microns [$box xMax] [$die xMin]] [microns [$box yMax] [$die yMin]] ;"
            }
        }
        if {![llength $rects]} {
            error "handoff: no M8 strap on $net_name"
        }
        set port "  PIN $net_name\n    DIRECTION INOUT ;\n    USE [expr {$net_name eq "VDD" ? "POWER" : "GROUND"}] ;\n    PORT\n"
        set at [string first $port $text]
        if {$at < 0} {
            error "handoff: the stock abstract has no pin $net_name"
        }
        set at [expr {$at + [string length $port]}]
        set text "[string range $text 0 $at-1]      LAYER M8 ;\n[join $rects \n]\n[string range $text $at end]"
    }

    # blockage of the signal layers
    set obstruction "  OBS\n"
    set width [microns [$die xMax] [$die xMin]]
    set height [microns [$die yMax] [$die yMin]]
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        append obstruction "    LAYER $layer ;\n     RECT  0 0 $width $height ;\n"
    }
    append obstruction "  END\n"
    if {![regsub {  OBS\n.*?\n  END\n} $text $obstruction text]} {
        error "handoff: the stock abstract has no obstruction"
    }

    set file [open $out/cxb.lef w]
    puts -nonewline $file $text
    close $file
    file delete $out/cxb_stock.lef
}
