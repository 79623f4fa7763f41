# picture of a layout from its DEF, about 800 pixels on the long side
foreach lef $::env(CXB_LEFS) {
    read_lef $lef
}
read_def $::env(CXB_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set long_side [expr {max([$die dx], [$die dy]) / double($dbu)}]
set resolution [expr {$long_side / $::env(CXB_IMAGE_PIXELS)}]

# cells, macros and signal wires up to M5; the supply grid, the filler cells and the buses on M6
# and M7, which would hide the macros, are left out
proc draw {} {
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Misc/Instances/*" visible false
    if {$::env(CXB_IMAGE_VIEW) eq "tree"} {
        # placement with the clock nets alone, on every layer
        foreach kind {Signal Reset {Tie off} Analog Scan} {
            gui::set_display_controls "Nets/$kind" visible false
        }
        foreach layer {V8 M9 M8} {
            gui::set_display_controls "Layers/$layer" visible false
        }
    } else {
        foreach layer {V5 M6 V6 M7 V7 M8 V8 M9} {
            gui::set_display_controls "Layers/$layer" visible false
        }
    }
    save_image -resolution $::resolution $::env(CXB_IMAGE)
}
gui::show draw false
