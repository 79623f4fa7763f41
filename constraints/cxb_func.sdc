# functional mode, in ps and fF
source /opt/signoff/sdc.tcl

set root_period 888.889
set half_gate u_clkgen.u_gate_half.u_cell
set qtr_gate u_clkgen.u_gate_qtr.u_cell

# clk_root
create_clock -name clk_root -period $root_period [get_ports clk_root]

# clk_half and clk_qtr
# Each is a pulse of one root high phase from a clock gate, so its rising edges are root edges.
# The source is the gate's own clock pin, so the latency follows the root tree up to the gate and
# never runs through the registers that drive the enable.
create_generated_clock -name clk_half -source [get_pins $half_gate/CLK] -master_clock clk_root \
    -edges {1 2 5} [get_pins $half_gate/GCLK]
# the same for the quarter gate, open one root cycle in four
create_generated_clock -name clk_qtr -source [get_pins $qtr_gate/CLK] -master_clock clk_root \
    -edges {1 2 9} [get_pins $qtr_gate/GCLK]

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
# Functional mode: the test clock mux selects clk_root and both clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]
# Every scan flop takes its functional data, and the inferred clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# boundary electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
# scan_clk is deselected by the test clock mux here; the delay only gives its pin a start
set_input_delay {*}[at_mean_arrival clk_root] -max 1 [get_ports scan_clk]
set_input_delay {*}[at_mean_arrival clk_root] -min 0 [get_ports scan_clk]

# west and divider sync, on clk_root
set root_inputs [get_ports {ilk_rx_valid ilk_rx_sop ilk_rx_eop ilk_rx_chan* ilk_rx_data* ilk_tx_xoff* div_sync}]
set root_outputs [get_ports {ilk_rx_xoff* ilk_tx_valid ilk_tx_sop ilk_tx_eop ilk_tx_err ilk_tx_chan* ilk_tx_data* div_phase*}]
set outside [at_mean_arrival clk_root]
set_input_delay {*}$outside -max 400 $root_inputs
set_input_delay {*}$outside -min 0 $root_inputs
set_output_delay {*}$outside -max 420 $root_outputs
set_output_delay {*}$outside -min 0 $root_outputs

# east, on clk_half
set half_inputs [get_ports {cxl_m2s_req_crd* cxl_m2s_rwd_crd* cxl_s2m_valid cxl_s2m_flit* cxl_link_ready}]
set half_outputs [get_ports {cxl_m2s_valid cxl_m2s_flit* cxl_s2m_ndr_crd* cxl_s2m_drs_crd* cxl_bridge_ready}]
set outside [at_mean_arrival clk_half]
set_input_delay {*}$outside -max 850 $half_inputs
set_input_delay {*}$outside -min 0 $half_inputs
set_output_delay {*}$outside -max 900 $half_outputs
set_output_delay {*}$outside -min 0 $half_outputs

# register port, on clk_qtr
set qtr_inputs [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set qtr_outputs [get_ports {reg_ack reg_rdata*}]
set outside [at_mean_arrival clk_qtr]
set_input_delay {*}$outside -max 1600 $qtr_inputs
set_input_delay {*}$outside -min 0 $qtr_inputs
set_output_delay {*}$outside -max 1600 $qtr_outputs
set_output_delay {*}$outside -min 0 $qtr_outputs

# asynchronous resets
# The delay names each reset's domain only to give its pin a start.
set_input_delay 0 -clock clk_root [get_ports rst_root_n]
set_input_delay 0 -clock clk_half [get_ports rst_half_n]
set_input_delay 0 -clock clk_qtr [get_ports rst_qtr_n]
set reset_ports [get_ports {rst_root_n rst_half_n rst_qtr_n}]
# Each reset is synchronized in its own domain, so it needs no setup against a clock edge. The
# bound keeps the wire from the pin to the first synchronizer stage within one root period.
set_max_delay $root_period -ignore_clock_latency -from $reset_ports
# hold is meaningless on an asynchronous input that passes two synchronizer stages
set_false_path -hold -from $reset_ports

# scan ports, on clk_root
# With scan_en held at 0 the chains carry no data in this mode. Their ends are still timed, with
# the west budgets, so that no register input is left without a check.
set outside [at_mean_arrival clk_root]
set_input_delay {*}$outside -max 400 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 420 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
