# A metal-only change on this build's routed database: METAL_ECO_EDIT names the change's edit
# script, which reconnects spare cells and writes the edited design as DEF with its touched nets.
# The route and the check against the base run in sessions of their own, with every other net's
# wiring fixed, so that the router moves no other wire.
ECO_DIR = $(BUILD)/eco
ECO_FLOW = $(ECO_DIR)/flow
ECO_RESULTS = $(ECO_FLOW)/orfs/results/asap7/cxb/base
ECO_FINAL = $(ECO_DIR)/final
ORFS_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
    WORK_HOME=$(abspath $(ECO_FLOW)/orfs) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYOUT_EXE) \
    CXB_NETLIST=$(abspath $(NETLIST))
METAL_ECO_EDIT ?=

.PHONY: eco-layout

eco-layout: $(FINAL_DIR)/cxb.def
	@test -n "$(METAL_ECO_EDIT)" && test -s "$(METAL_ECO_EDIT)" \
	    || { echo "eco-layout: METAL_ECO_EDIT must name the change's edit script"; exit 1; }
	rm -rf $(ECO_FLOW) $(ECO_FINAL)
	@mkdir -p $(ECO_RESULTS) $(ECO_FINAL)
	cp $(FLOW_RESULTS)/6_final.odb $(ECO_RESULTS)/5_eco_start.odb
	cp $(FLOW_RESULTS)/5_route.sdc $(FLOW_RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath $(METAL_ECO_EDIT)) RUN_LOG_NAME_STEM=5_eco_edit CXB_ECO_START=5_eco_start.odb
	python3 flow/eco_hold.py hold --nets $(ECO_RESULTS)/5_eco_nets.txt $(ECO_RESULTS)/5_eco_edit.def $(ECO_RESULTS)/5_eco_held.def
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_route.tcl) RUN_LOG_NAME_STEM=5_eco_route
	python3 flow/eco_hold.py release --start $(FINAL_DIR)/cxb.def $(ECO_RESULTS)/5_eco_routed.def $(ECO_RESULTS)/5_eco_final.def
	$(ORFS_ECO) run RUN_SCRIPT=$(abspath flow/eco_finish.tcl) RUN_LOG_NAME_STEM=5_eco_finish
	$(ORFS_ECO) do-6_final.sdc do-6_report do-gds
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/
