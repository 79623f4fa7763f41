# release 1.3: a metal-only change on the routed database of release 1.2
ECO_DIR = $(BUILD)/eco
ECO_SRC = $(ECO_DIR)/src
ECO_PATCHES = eco/rtl.patch eco/tb.patch

.PHONY: eco-src eco-sim

# patched copy of the RTL and the testbench, and its design description
$(ECO_SRC)/design.json: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv) design.json eco/design_json.py
	rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design_json.py --src $(ECO_SRC) design.json > $@.new && mv $@.new $@

eco-src: $(ECO_SRC)/design.json

# the patched RTL synthesized with release 1.2's script: the reference of the changed layout's
# equivalence
ECO_SYNTH = $(ECO_DIR)/synth
ECO_RTL = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
$(ECO_SYNTH)/cxb.v: $(ECO_SRC)/design.json tools/synth.tcl tools/tools.mk $(FUNC_SDC)
	@mkdir -p $(ECO_SYNTH)
	SYNTH_OUT=$(abspath $(ECO_SYNTH)) SYNTH_SDC=$(FUNC_SDC) SYNTH_PARAMS="NUM_CHANNELS $(NUM_CHANNELS)" \
	SYNTH_FILES="$(ECO_RTL)" $(SYNTH_RUN) > $(ECO_SYNTH)/synth.log 2>&1 || (tail -20 $(ECO_SYNTH)/synth.log; exit 1)

eco-synth: $(ECO_SYNTH)/cxb.v
.PHONY: eco-synth

eco-sim: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory sim-verilator SIM_DIR=$(ECO_DIR)/tb \
	    RTL_SOURCES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" BENCH_SOURCES=$(ECO_SRC)/tb/cxb_tb.sv

# the change on release 1.2's routed database, then the flow's final report and GDS on the result
ECO_FLOW = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW)/orfs/results/asap7/cxb/base
ECO_FINAL = $(ECO_DIR)/final
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
    WORK_HOME=$(abspath $(ECO_FLOW)/orfs) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYOUT_EXE) \
    CXB_NETLIST=$(abspath $(NETLIST))

$(FLOW_KEYS)/eco_metal.key: FORCE $(FLOW_KEYS)/6_report.key flow/eco_metal.tcl flow/eco_hold.py flow/eco_route.tcl \
    flow/eco_finish.tcl
	$(call write_key,eco_metal,$(FLOW_KEYS)/6_report.key flow/eco_metal.tcl flow/eco_hold.py flow/eco_route.tcl \
	    flow/eco_finish.tcl)

# The edit and the route run in sessions of their own: the router gets the edited design as DEF with
# every net but the changed ones fixed, so that it moves no other wire.
$(ECO_FINAL)/cxb.def: $(FLOW_KEYS)/eco_metal.key $(FINAL_DIR)/cxb.def
	rm -rf $(ECO_FLOW) $(ECO_FINAL)
	@mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_metal.tcl) RUN_LOG_NAME_STEM=5_eco_metal CXB_ECO_START=5_eco_start.odb
	python3 flow/eco_hold.py hold --nets $(ECO_RESULTS)/5_eco_nets.txt $(ECO_RESULTS)/5_eco_edit.def $(ECO_RESULTS)/5_eco_held.def
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_eco_route
	python3 flow/eco_hold.py release --start $(FINAL_DIR)/cxb.def $(ECO_RESULTS)/5_eco_routed.def $(ECO_RESULTS)/5_eco_final.def
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_finish.tcl) RUN_LOG_NAME_STEM=5_eco_finish
	$(ORFS_ECO) do-6_final.sdc do-6_report
	cp $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(ECO_FINAL)/
	cp $(ECO_RESULTS)/6_final.def $@.new && mv $@.new $@
	cd $(ECO_FINAL) && mv 6_final.v cxb.v && mv 6_final.spef cxb.spef

$(ECO_FINAL)/cxb.gds: $(ECO_FINAL)/cxb.def
	$(ORFS_ECO) do-gds
	cp $(ECO_RESULTS)/6_final.gds $@.new && mv $@.new $@

eco-layout: $(ECO_FINAL)/cxb.def $(ECO_FINAL)/cxb.gds
.PHONY: eco-layout

# own checks on the changed layout, with the patched sources; the five flops that the change built
# from spare flops stay out of the scan chains
ECO_OFF_CHAIN = spare_03_flop,spare_09_flop,spare_30_flop,spare_31_flop,spare_32_flop
ECO_CHECK_VARS = CHECK_DEF=$(ECO_FINAL)/cxb.def CHECK_NETLIST=$(ECO_FINAL)/cxb.v CHECK_SPEF=$(ECO_FINAL)/cxb.spef \
    CHECK_DIR=$(ECO_DIR)/checks LATENCY_LOGS=$(ECO_DIR)/tb/verilator XPROP_DESIGN=$(ECO_SRC)/design.json \
    XPROP_DIR=$(ECO_DIR)/checks/xprop SCAN_OFF_CHAIN=$(ECO_OFF_CHAIN) CHECKS="$(ECO_CHECKS)"
# The change's five flops hold no loaded state, since they are out of the chains, so the capture
# check does not apply to this layout.
ECO_CHECKS = $(filter-out check-capture,$(CHECKS))
.PHONY: eco-checks eco-equiv-final eco-gatesim-final eco-risk-paths

eco-checks: $(ECO_FINAL)/cxb.def $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory checks $(ECO_CHECK_VARS) \
	    LATENCY_SOURCES="$$(echo $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*.sv models/*.v)"

eco-risk-paths: $(ECO_FINAL)/cxb.def
	$(MAKE) --no-print-directory risk-paths $(ECO_CHECK_VARS)

# the changed layout's netlist against the patched RTL
ECO_EQUIV_DIR = $(realpath $(BUILD))/eco/equiv_final
eco-equiv-final: $(ECO_FINAL)/cxb.def $(ECO_SYNTH)/cxb.v
	@mkdir -p $(ECO_EQUIV_DIR)
	$(EQUIV_JOB) --work $(ECO_EQUIV_DIR) --netlist $(ECO_FINAL)/cxb.v --hints $(ECO_SYNTH)/hints \
	    --param NUM_CHANNELS=$(NUM_CHANNELS) $(ECO_RTL) > $(ECO_EQUIV_DIR)/job.log 2>&1 || (tail $(ECO_EQUIV_DIR)/job.log; exit 1)
	cd $(ECO_EQUIV_DIR) && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

eco-gatesim-final: $(ECO_FINAL)/cxb.def $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory gatesim-final GATESIM_NETLIST=$(ECO_FINAL)/cxb.v BENCH_SOURCES=$(ECO_SRC)/tb/cxb_tb.sv \
	    GATESIM_DIR=$(ECO_DIR)/gatesim/$(GATESIM_TEST) GATESIM_TEST=$(GATESIM_TEST)

# the patched RTL's synthesized netlist against the patched RTL: with sign-off's equivalence of the
# changed layout against that netlist, it ties the changed layout to the patched RTL
ECO_EQUIV_SYNTH_DIR = $(realpath $(BUILD))/eco/equiv_synth
.PHONY: eco-equiv-synth
eco-equiv-synth: $(ECO_SYNTH)/cxb.v
	@mkdir -p $(ECO_EQUIV_SYNTH_DIR)
	$(EQUIV_JOB) --work $(ECO_EQUIV_SYNTH_DIR) --netlist $(ECO_SYNTH)/cxb.v --hints $(ECO_SYNTH)/hints \
	    --param NUM_CHANNELS=$(NUM_CHANNELS) $(ECO_RTL) > $(ECO_EQUIV_SYNTH_DIR)/job.log 2>&1 || (tail $(ECO_EQUIV_SYNTH_DIR)/job.log; exit 1)
	cd $(ECO_EQUIV_SYNTH_DIR) && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
