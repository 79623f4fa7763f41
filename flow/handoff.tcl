# timing view of the final layout at one corner, in a session of its own, and the abstract
set corner $::env(CXB_HANDOFF_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($libraries) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# port budgets against the built tree, parasitics of the final layout
set ::clock_tree_built 1
read_sdc $::env(CXB_HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

write_timing_model -library_name cxb_$corner $::env(CXB_HANDOFF_DIR)/cxb_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $::env(CXB_HANDOFF_DIR)/cxb.lef
}
