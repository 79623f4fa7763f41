# scan capture mode, in ps and fF
source /opt/signoff/sdc.tcl

# scan_clk
# test_mode selects scan_clk in the test clock mux and holds both divider gates open, so this one
# clock reaches the root, half and quarter trees, and each capture pulse clocks all three.
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have typical views only, so they get twice the derate of the cells.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# test controls
# Capture mode: the test clock mux selects scan_clk and both divider gates are forced open.
set_case_analysis 1 [get_ports test_mode]
# Every scan flop takes its functional data, and the register and inferred clock gates follow
# their enables, so the functional paths are timed on scan_clk.
set_case_analysis 0 [get_ports scan_en]

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# every port on scan_clk
# The tester applies the resets with the rest of a pattern and holds them through the capture
# pulse, so in this mode they are timed as ordinary inputs on scan_clk.
set test_inputs [get_ports {rst_* scan_in* div_sync ilk_rx_valid ilk_rx_sop ilk_rx_eop ilk_rx_chan* ilk_rx_data*
    ilk_tx_xoff* cxl_m2s_req_crd* cxl_m2s_rwd_crd* cxl_s2m_valid cxl_s2m_flit* cxl_link_ready reg_req reg_we
    reg_addr* reg_wdata*}]
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -max 4000 $test_inputs
set_input_delay {*}$outside -min 0 $test_inputs
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
