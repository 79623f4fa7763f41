# routing of the change: only the touched nets are unrouted, and the wiring of every other net is
# fixed, so the router routes them around it and moves nothing else
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/5_eco_held.def
source $::env(FASTROUTE_TCL)

global_route -verbose
detailed_route -no_timing -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -verbose 1

# The router's closing check also lists release 1.2's pins hemmed in by obstructions and supply
# wires, which name no signal net; a violation on a signal net fails the change.
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/5_eco_route_drc.rpt]
set knotted {}
while {[gets $report line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
        set net [$block findNet [string map {\\ ""} $name]]
        if {$net eq "NULL" || (![$net isSpecial] && [$net getSigType] ni {POWER GROUND})} { lappend knotted $name }
    }
}
close $report
if {[llength $knotted]} { error "eco: the router leaves violations on [lsort -unique $knotted]" }

write_def $::env(RESULTS_DIR)/5_eco_routed.def
