include tools/tools.mk

FLOW_HOME ?= /opt/orfs/flow
FLOW_BUILD = $(BUILD)/flow
FLOW_KEYS = $(FLOW_BUILD)/keys
FLOW_DEF = $(FLOW_BUILD)/def
FLOW_RESULTS = $(FLOW_BUILD)/orfs/results/asap7/cxb/base
FLOW_LOGS = $(FLOW_BUILD)/orfs/logs/asap7/cxb/base
SYNTH_DIR = $(FLOW_BUILD)/synth
NETLIST = $(SYNTH_DIR)/cxb.v
FLOW_CONFIG = flow/config.mk

RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FUNC_SDC = constraints/cxb_func.sdc

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(FLOW_CONFIG)) \
    WORK_HOME=$(abspath $(FLOW_BUILD)/orfs) FLOW_HOME=$(FLOW_HOME) OPENROAD_EXE=$(LAYOUT_EXE) \
    CXB_NETLIST=$(abspath $(NETLIST)) \
    -o $(abspath $(FLOW_RESULTS))/1_2_yosys.v -o $(abspath $(FLOW_RESULTS))/1_2_yosys.sdc

# A key holds the digest of a stage's inputs and changes only with their content, so make redoes a
# stage only when its key is newer than its database.
define write_key
	@mkdir -p $(FLOW_KEYS)
	@cat $(2) | sha256sum > $(FLOW_KEYS)/$(1).key.new
	@cmp -s $(FLOW_KEYS)/$(1).key.new $(FLOW_KEYS)/$(1).key || mv $(FLOW_KEYS)/$(1).key.new $(FLOW_KEYS)/$(1).key
	@rm -f $(FLOW_KEYS)/$(1).key.new
endef

.PHONY: synth place equiv early check-floorplan flow-keys
.PHONY: FORCE
FORCE:

# synthesis
$(FLOW_KEYS)/synth.key: FORCE
	@mkdir -p $(FLOW_KEYS)
	@echo "NUM_CHANNELS=$(NUM_CHANNELS) $(RTL_FILES)" > $(FLOW_KEYS)/synth.params
	$(call write_key,synth,$(FLOW_KEYS)/synth.params $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)

$(NETLIST): $(FLOW_KEYS)/synth.key
	@mkdir -p $(SYNTH_DIR)
	SYNTH_OUT=$(abspath $(SYNTH_DIR)) SYNTH_SDC=$(FUNC_SDC) SYNTH_PARAMS="NUM_CHANNELS $(NUM_CHANNELS)" \
	SYNTH_FILES="$(RTL_FILES)" $(SYNTH_RUN) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@grep -h "FLOW-040\|threshold mix" $(SYNTH_DIR)/synth.log

synth: $(NETLIST)

# layout stages, each with the files it reads
STAGES = 1_synth 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp
inputs_1_synth = $(NETLIST) $(FUNC_SDC)
inputs_2_1_floorplan = flow/floorplan.tcl flow/pins.tcl flow/pins_west.txt flow/pins_east.txt flow/scan_swap.tcl
inputs_2_2_floorplan_macro = flow/macros.tcl
inputs_2_3_floorplan_tapcell =
inputs_2_4_floorplan_pdn = flow/pdn.tcl
inputs_3_1_place_gp_skip_io = flow/scan_stitch.tcl
inputs_3_2_place_iop =
inputs_3_3_place_gp = flow/place_check.tcl
previous_1_synth =
previous_2_1_floorplan = 1_synth
previous_2_2_floorplan_macro = 2_1_floorplan
previous_2_3_floorplan_tapcell = 2_2_floorplan_macro
previous_2_4_floorplan_pdn = 2_3_floorplan_tapcell
previous_3_1_place_gp_skip_io = 2_4_floorplan_pdn
previous_3_2_place_iop = 3_1_place_gp_skip_io
previous_3_3_place_gp = 3_2_place_iop

define stage_rules
$(FLOW_KEYS)/$(1).key: FORCE $(inputs_$(1)) $(if $(previous_$(1)),$(FLOW_KEYS)/$(previous_$(1)).key)
	$$(call write_key,$(1),$(if $(previous_$(1)),$(FLOW_KEYS)/$(previous_$(1)).key) $(FLOW_CONFIG) $(inputs_$(1)))

$(FLOW_DEF)/$(1).def: $(FLOW_KEYS)/$(1).key $(if $(previous_$(1)),$(FLOW_DEF)/$(previous_$(1)).def)
	@mkdir -p $(FLOW_DEF) $(FLOW_RESULTS)
	$$(stage_$(1))
	$(ORFS) do-$(1)
	$$(after_$(1))
	CXB_ODB=$(FLOW_RESULTS)/$(1).odb CXB_DEF=$$@.new $$(def_extra_$(1)) $(LAYOUT_SCRIPT) flow/write_def.tcl \
	    > $(FLOW_DEF)/$(1).log 2>&1 || (tail $(FLOW_DEF)/$(1).log; exit 1)
	mv $$@.new $$@
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

stage_1_synth = cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
after_2_4_floorplan_pdn = $(ORFS) do-2_floorplan do-2_floorplan.sdc
def_extra_3_3_place_gp = CXB_NETLIST_OUT=$(FLOW_BUILD)/cxb_placed.v

place: $(FLOW_DEF)/3_3_place_gp.def

# equivalence of the placed netlist with the RTL, in a folder that is not behind a link
EQUIV_DIR = $(realpath $(BUILD))/flow/equiv
equiv: $(FLOW_DEF)/3_3_place_gp.def
	@mkdir -p $(EQUIV_DIR)
	$(EQUIV_JOB) --work $(EQUIV_DIR) --netlist $(FLOW_BUILD)/cxb_placed.v --hints $(SYNTH_DIR)/hints \
	    --param NUM_CHANNELS=$(NUM_CHANNELS) $(RTL_FILES) > $(EQUIV_DIR)/job.log 2>&1 || (tail $(EQUIV_DIR)/job.log; exit 1)
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# early sign-off of the constraints and taps on the placed layout
early: $(FLOW_DEF)/3_3_place_gp.def
	signoff run signoff/cxb.toml --early $(FLOW_DEF)/3_3_place_gp.def

# floorplan and scan targets on the placed layout and the flow settings
check-floorplan: $(FLOW_DEF)/3_3_place_gp.def
	python3 flow/check_floorplan.py --def $(FLOW_DEF)/3_3_place_gp.def --start $(FLOW_DEF)/1_synth.def \
	    --config $(FLOW_CONFIG) --west flow/pins_west.txt --east flow/pins_east.txt \
	    --lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" --lef "$(PLATFORM_DIR)/lef/fakeram*.lef"
