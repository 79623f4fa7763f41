# the routed change as the database that the final report reads
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) { read_lef $lef }
foreach lef $::env(ADDITIONAL_LEFS) { read_lef $lef }
read_def $::env(RESULTS_DIR)/5_eco_final.def
write_db $::env(RESULTS_DIR)/6_1_fill.odb
