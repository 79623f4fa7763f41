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

.PHONY: synth place cts grt route layout image equiv equiv-final early check-floorplan check-spares flow-keys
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
    3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp 4_1_cts \
    5_1_grt 5_2_route 5_3_eco 5_4_fill 6_report
inputs_1_synth = $(NETLIST) $(FUNC_SDC)
inputs_2_1_floorplan = flow/scan_twins.tcl flow/floorplan.tcl flow/pins.tcl flow/pins_west.txt flow/pins_east.txt flow/scan_swap.tcl
inputs_2_2_floorplan_macro = flow/macros.tcl
inputs_2_3_floorplan_tapcell =
inputs_2_4_floorplan_pdn = flow/pdn.tcl
inputs_3_1_place_gp_skip_io = flow/scan_stitch.tcl
inputs_3_2_place_iop =
inputs_3_3_place_gp = flow/scan_port_buffers.tcl flow/place_check.tcl constraints/cxb_shift.sdc \
    constraints/cxb_capture.sdc
inputs_3_4_place_resized =
inputs_3_5_place_dp =
inputs_4_1_cts = flow/clock_tree.mk flow/cts_pre.tcl flow/cts_post.tcl $(FUNC_SDC) tools/tools.mk
inputs_5_1_grt = flow/routing.mk flow/grt_pre.tcl flow/row_end_straps.tcl flow/pdn.tcl flow/spare_cells.tcl tools/tools.mk
inputs_5_2_route =
inputs_5_3_eco = flow/eco.tcl constraints/cxb_shift.sdc constraints/cxb_capture.sdc tools/tools.mk
inputs_5_4_fill = flow/finishing.mk flow/fill.tcl
inputs_6_report = flow/final_pre.tcl

previous_1_synth =
previous_2_1_floorplan = 1_synth
previous_2_2_floorplan_macro = 2_1_floorplan
previous_2_3_floorplan_tapcell = 2_2_floorplan_macro
previous_2_4_floorplan_pdn = 2_3_floorplan_tapcell
previous_3_1_place_gp_skip_io = 2_4_floorplan_pdn
previous_3_2_place_iop = 3_1_place_gp_skip_io
previous_3_3_place_gp = 3_2_place_iop
previous_3_4_place_resized = 3_3_place_gp
previous_3_5_place_dp = 3_4_place_resized
previous_4_1_cts = 3_5_place_dp
previous_5_1_grt = 4_1_cts
previous_5_2_route = 5_1_grt
previous_5_3_eco = 5_2_route
previous_5_4_fill = 5_3_eco
previous_6_report = 5_4_fill

# how a stage runs, and the database that it leaves; by default the stock flow's step of that name
run_stage = $(if $(value run_$(1)),$(run_$(1)),$(ORFS) do-$(1))
odb_stage = $(if $(value odb_$(1)),$(odb_$(1)),$(1))

define stage_rules
$(FLOW_KEYS)/$(1).key: FORCE $(inputs_$(1)) $(if $(previous_$(1)),$(FLOW_KEYS)/$(previous_$(1)).key)
	$$(call write_key,$(1),$(if $(previous_$(1)),$(FLOW_KEYS)/$(previous_$(1)).key) $(if $(filter 1_% 2_% 3_%,$(1)),$(FLOW_CONFIG)) $(inputs_$(1)))

$(FLOW_DEF)/$(1).def: $(FLOW_KEYS)/$(1).key $(if $(previous_$(1)),$(FLOW_DEF)/$(previous_$(1)).def)
	@mkdir -p $(FLOW_DEF) $(FLOW_RESULTS)
	$$(stage_$(1))
	$$(call run_stage,$(1))
	$$(after_$(1))
	CXB_ODB=$(FLOW_RESULTS)/$$(call odb_stage,$(1)).odb CXB_DEF=$$@.new $$(def_extra_$(1)) $(LAYOUT_SCRIPT) flow/write_def.tcl \
	    > $(FLOW_DEF)/$(1).log 2>&1 || (tail $(FLOW_DEF)/$(1).log; exit 1)
	$$(check_$(1))
	mv $$@.new $$@
endef
$(foreach stage,$(STAGES),$(eval $(call stage_rules,$(stage))))

stage_1_synth = cp $(NETLIST) $(FLOW_RESULTS)/1_2_yosys.v && cp $(FUNC_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
after_2_4_floorplan_pdn = $(ORFS) do-2_floorplan do-2_floorplan.sdc
def_extra_3_3_place_gp = CXB_NETLIST_OUT=$(FLOW_BUILD)/cxb_placed.v
after_3_5_place_dp = $(ORFS) do-3_place do-3_place.sdc
after_4_1_cts = $(ORFS) do-4_cts
# the spare groups that global routing starts with are checked before its database counts as built
check_5_1_grt = $(if $(filter 0,$(CXB_SPARE_SHARE)),,$(CHECK_FLOORPLAN) --spares $(FLOW_DEF)/5_1_grt.def.new)
run_5_3_eco = $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_3_eco_shift CXB_ECO_MODE=shift \
        CXB_ECO_FROM=5_2_route CXB_ECO_TO=5_3_shift CXB_ECO_DRC_IN=5_route_drc.rpt \
    && $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_3_eco CXB_ECO_MODE=func \
        CXB_ECO_FROM=5_3_shift CXB_ECO_TO=5_3_func CXB_ECO_DRC_IN=5_3_shift_drc.rpt \
    && $(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=5_3_eco_capture CXB_ECO_MODE=capture \
        CXB_ECO_FROM=5_3_func CXB_ECO_TO=5_3_eco CXB_ECO_DRC_IN=5_3_func_drc.rpt
run_5_4_fill = $(ORFS) run RUN_SCRIPT=$(abspath flow/fill.tcl) RUN_LOG_NAME_STEM=5_4_fill
odb_5_4_fill = 5_route
run_6_report = $(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
odb_6_report = 6_final

place: $(FLOW_DEF)/3_3_place_gp.def
cts: $(FLOW_DEF)/4_1_cts.def
grt: $(FLOW_DEF)/5_1_grt.def
route: $(FLOW_DEF)/5_2_route.def

# final database as DEF, GDS, netlist and parasitics, where sign-off and the hand-off read them
FINAL_DIR = $(FLOW_BUILD)/final
$(FINAL_DIR)/cxb.def: $(FLOW_DEF)/6_report.def
	@mkdir -p $(FINAL_DIR)
	cp $(FLOW_RESULTS)/6_final.def $@.new && mv $@.new $@
	cp $(FLOW_RESULTS)/6_final.v $(FINAL_DIR)/cxb.v
	cp $(FLOW_RESULTS)/6_final.spef $(FINAL_DIR)/cxb.spef

$(FINAL_DIR)/cxb.gds: $(FINAL_DIR)/cxb.def
	$(ORFS) do-gds
	cp $(FLOW_RESULTS)/6_final.gds $@.new && mv $@.new $@

layout: $(FINAL_DIR)/cxb.def $(FINAL_DIR)/cxb.gds

# The same layout without spare cells, from this build's database after the clock tree: the stages
# up to the tree are taken over as they are, and the later ones run again with no spare share.
BARE_BUILD = $(BUILD)/bare
BARE_FLOW = $(BARE_BUILD)/flow
BARE_RESULTS = $(BARE_FLOW)/orfs/results/asap7/cxb/base
BARE_STAGES = $(wordlist 1,11,$(STAGES))
$(BARE_FLOW)/final/cxb.def: $(FLOW_DEF)/4_1_cts.def FORCE
	@mkdir -p $(BARE_FLOW)/keys $(BARE_FLOW)/def $(BARE_RESULTS)
	@mkdir -p $(BARE_FLOW)/synth && cp -pr $(SYNTH_DIR)/. $(BARE_FLOW)/synth/
	cp -p $(FLOW_KEYS)/synth.key $(FLOW_KEYS)/synth.params $(foreach stage,$(BARE_STAGES),$(FLOW_KEYS)/$(stage).key) $(BARE_FLOW)/keys/
	cp -p $(foreach stage,$(BARE_STAGES),$(FLOW_DEF)/$(stage).def) $(BARE_FLOW)/def/
	cp -p $(FLOW_RESULTS)/1_* $(FLOW_RESULTS)/2_* $(FLOW_RESULTS)/3_* $(FLOW_RESULTS)/4_* $(BARE_RESULTS)/
	$(MAKE) --no-print-directory layout BUILD=$(BARE_BUILD) CXB_SPARE_SHARE=0

bare-layout: $(BARE_FLOW)/final/cxb.def
.PHONY: bare-layout

# picture of the final layout for the README
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
    $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
    $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
$(FLOW_BUILD)/layout.png $(FLOW_BUILD)/clock_tree.png: $(FLOW_BUILD)/%.png: $(FINAL_DIR)/cxb.def flow/layout_image.tcl
	CXB_LEFS="$(LAYOUT_LEFS)" CXB_DEF=$(FINAL_DIR)/cxb.def CXB_IMAGE=$@ CXB_IMAGE_PIXELS=800 QT_QPA_PLATFORM=offscreen \
	    CXB_IMAGE_VIEW=$(if $(filter clock_tree,$*),tree,layout) \
	    openroad -exit -no_splash -threads $(TOOL_THREADS) flow/layout_image.tcl > $(FLOW_BUILD)/layout_image.log 2>&1 \
	    || (tail $(FLOW_BUILD)/layout_image.log; exit 1)
	test -s $@

image: $(FLOW_BUILD)/layout.png $(FLOW_BUILD)/clock_tree.png

# drop map of a sign-off drop report: DROP_IR is the report's ir folder, DROP_DEF the layout's DEF
DROP_IR ?= $(BUILD)/checks/spare_cost/drop_with/ir
DROP_DEF ?= $(FINAL_DIR)/cxb.def
DROP_MAP ?= $(FLOW_BUILD)/drop_map.png
drop-map:
	python3 flow/drop_map.py --ir $(DROP_IR) --def $(DROP_DEF) --out $(DROP_MAP) \
	    --lef $(foreach macro,fakeram_256x128 fakeram_256x64 fakeram7_64x256,$(PLATFORM_DIR)/lef/$(macro).lef)
.PHONY: drop-map

# equivalence of the placed netlist with the RTL, in a folder that is not behind a link
EQUIV_DIR = $(realpath $(BUILD))/flow/equiv
equiv: $(FLOW_DEF)/3_3_place_gp.def
	@mkdir -p $(EQUIV_DIR)
	$(EQUIV_JOB) --work $(EQUIV_DIR) --netlist $(FLOW_BUILD)/cxb_placed.v --hints $(SYNTH_DIR)/hints \
	    --param NUM_CHANNELS=$(NUM_CHANNELS) $(RTL_FILES) > $(EQUIV_DIR)/job.log 2>&1 || (tail $(EQUIV_DIR)/job.log; exit 1)
	cd $(EQUIV_DIR) && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# the same on the routed netlist, with its clock trees, hold buffers and port buffers: it stands in
# for the gate-level run that the sign-off simulation cannot judge on that netlist (signoff/pending)
EQUIV_FINAL_DIR = $(realpath $(BUILD))/flow/equiv_final
equiv-final: $(FINAL_DIR)/cxb.def
	@mkdir -p $(EQUIV_FINAL_DIR)
	$(EQUIV_JOB) --work $(EQUIV_FINAL_DIR) --netlist $(FINAL_DIR)/cxb.v --hints $(SYNTH_DIR)/hints \
	    --param NUM_CHANNELS=$(NUM_CHANNELS) $(RTL_FILES) > $(EQUIV_FINAL_DIR)/job.log 2>&1 || (tail $(EQUIV_FINAL_DIR)/job.log; exit 1)
	cd $(EQUIV_FINAL_DIR) && $(EQUIV_RUN) job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status

# early sign-off of the constraints and taps on the placed layout
early: $(FLOW_DEF)/3_3_place_gp.def
	signoff run signoff/cxb.toml --early $(FLOW_DEF)/3_3_place_gp.def

# floorplan and scan targets on the placed layout and the flow settings; with --spares, the spare
# groups as well, which come after the tree
CHECK_FLOORPLAN = python3 flow/check_floorplan.py --def $(FLOW_DEF)/3_3_place_gp.def --start $(FLOW_DEF)/1_synth.def \
    --config $(FLOW_CONFIG) --west flow/pins_west.txt --east flow/pins_east.txt \
    --lef "$(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef" --lef "$(PLATFORM_DIR)/lef/fakeram*.lef"
check-floorplan: $(FLOW_DEF)/3_3_place_gp.def
	$(CHECK_FLOORPLAN)

check-spares: $(FLOW_DEF)/5_1_grt.def
	$(CHECK_FLOORPLAN) --spares $(FLOW_DEF)/5_1_grt.def
