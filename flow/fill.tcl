# filler cells in every free site after the last repair
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_eco.odb 5_3_eco.sdc

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
