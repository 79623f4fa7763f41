include tools/checks.mk

CHECK_DIR = $(BUILD)/checks
CHECK_FLOW = $(BUILD)/flow
CHECK_KIT = $(FLOW_HOME)/platforms/asap7
CHECK_STITCH_LOG = $(CHECK_FLOW)/orfs/logs/asap7/cxb/base/3_1_place_gp_skip_io.log
CHECK_THREADS ?= 3

# the furthest layout and netlist that the flow has written
CHECK_DEF ?= $(firstword $(wildcard $(CHECK_FLOW)/final/cxb.def $(CHECK_FLOW)/def/6_final.def \
    $(CHECK_FLOW)/def/5_3_fillcell.def $(CHECK_FLOW)/def/5_2_route.def $(CHECK_FLOW)/def/4_1_cts.def) \
    $(CHECK_FLOW)/def/3_3_place_gp.def)
CHECK_NETLIST ?= $(firstword $(wildcard $(CHECK_FLOW)/final/cxb.v) $(CHECK_FLOW)/cxb_placed.v)
CHECK_SPEF ?= $(firstword $(wildcard $(CHECK_FLOW)/final/cxb.spef))

CHECK_LEFS = $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef $(wildcard $(CHECK_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
    $(addprefix $(CHECK_KIT)/lef/,fakeram_256x128.lef fakeram_256x64.lef fakeram7_64x256.lef)
CHECK_SLOW_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
    $(addprefix $(CHECK_KIT)/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_64x256.lib)

CHECKS = check-clocks check-slvt check-util check-latency check-scan check-capture check-xprop

.PHONY: checks $(CHECKS)

# insertion, skew in each domain and launch-capture skew across ratios, at the slow corner
check-clocks:
	@python3 signoff/scripts/check_clocks.py --def $(CHECK_DEF) --sdc constraints/cxb_func.sdc \
	    --lef $(CHECK_LEFS) --lib $(CHECK_SLOW_LIBS) --rc-tcl $(CHECK_KIT)/setRC.tcl \
	    --rcx-rules $(CHECK_KIT)/rcx_patterns.rules --spef "$(CHECK_SPEF)" --log $(CHECK_DIR)/clocks/sta.log

check-slvt:
	@python3 signoff/scripts/check_slvt.py --netlist $(firstword $(CHECK_NETLIST) $(CHECK_FLOW)/synth/cxb.v)

check-util:
	@python3 signoff/scripts/check_util.py --floorplan $(CHECK_FLOW)/def/2_1_floorplan.def \
	    --netlist $(CHECK_FLOW)/def/1_synth.def --placed $(CHECK_FLOW)/def/3_3_place_gp.def \
	    --lef "$(CHECK_KIT)/lef/asap7_tech_1x_201209.lef" --lef "$(CHECK_KIT)/lef/asap7sc7p5t_28_*_1x_220121a.lef" \
	    --lef "$(CHECK_KIT)/lef/fakeram*.lef"

# reads the logs of sim-verilator, which must be newer than the sources
LATENCY_LOGS ?= $(BUILD)/tb/verilator
LATENCY_SOURCES ?= $(wildcard rtl/*.sv tb/*.sv models/*.v)
check-latency:
	@python3 signoff/scripts/check_latency.py --logs $(LATENCY_LOGS) --sources $(LATENCY_SOURCES)

# flops that a metal-only change built from spare flops, which stay out of the chains
SCAN_OFF_CHAIN ?=
check-scan:
	@python3 signoff/scripts/check_scan.py --netlist $(CHECK_NETLIST) --report $(CHECK_STITCH_LOG) \
	    --work $(CHECK_DIR)/scan --cells $(CHECK_KIT)/verilog/stdcell --jobs $(CHECK_THREADS) \
	    $(if $(SCAN_OFF_CHAIN),--off-chain $(SCAN_OFF_CHAIN))

# random patterns through the chains, captured and compared with the RTL that the netlist was built from
CAPTURE_RTL ?= $(RTL_FILES)
CAPTURE_PATTERNS ?= 64
CAPTURE_SEED ?= 1
CAPTURE_TIMEOUT ?= 1200
check-capture:
	@python3 signoff/scripts/check_capture.py --netlist $(CHECK_NETLIST) --report $(CHECK_STITCH_LOG) \
	    --rtl "$(CAPTURE_RTL)" --cells $(CHECK_KIT)/verilog/stdcell --simulator "$(CAPTURE_SIMULATOR)" \
	    --work $(CHECK_DIR)/capture --patterns $(CAPTURE_PATTERNS) --seed $(CAPTURE_SEED) \
	    --timeout $(CAPTURE_TIMEOUT)

# every check, going on past failures
checks:
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  if $(MAKE) --no-print-directory -s $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# worst setup and hold path of each cross-ratio risk named in the specification, slow corner
RISK_LIBS = $(foreach vt,RVT LVT SLVT,$(wildcard $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)) \
    $(addprefix $(CHECK_KIT)/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_64x256.lib)
.PHONY: risk-paths
risk-paths:
	@mkdir -p $(CHECK_DIR)
	@test -s "$(CHECK_SPEF)" || { echo "risk-paths: no parasitics of a routed layout"; exit 1; }
	@CHECK_LEFS="$(CHECK_LEFS)" CHECK_LIBS="$(RISK_LIBS)" CHECK_DEF=$(CHECK_DEF) CHECK_SDC=constraints/cxb_func.sdc \
	    CHECK_SPEF=$(CHECK_SPEF) timeout 1800 openroad -no_init -no_splash -threads 1 -exit \
	    signoff/scripts/risk_paths.tcl > $(CHECK_DIR)/risk_paths.log 2>&1 \
	    && grep -q '^done$$' $(CHECK_DIR)/risk_paths.log \
	    || { tail -3 $(CHECK_DIR)/risk_paths.log; echo "risk-paths: timing session failed"; exit 1; }
	@grep '^risk ' $(CHECK_DIR)/risk_paths.log | tee $(CHECK_DIR)/risk_paths.txt

# The spare groups' cost to the clock tree and the grid: clock figures and static drop of the layout
# against the same layout built without spares from its clock tree database (make bare-layout). The
# drop of each comes from sign-off's drop group, one run after the other.
SPARE_COST_DIR = $(CHECK_DIR)/spare_cost
SPARE_BARE = $(BUILD)/bare
.PHONY: spare-cost
$(SPARE_COST_DIR)/drop_with/report.json: $(CHECK_FLOW)/final/cxb.def
	@mkdir -p $(SPARE_COST_DIR)
	signoff run signoff/cxb.toml -D build=$(BUILD) --only ir --out $(@D) > $(@D).log 2>&1 || (tail -3 $(@D).log; exit 1)

$(SPARE_COST_DIR)/drop_without/report.json: $(SPARE_BARE)/flow/final/cxb.def | $(SPARE_COST_DIR)/drop_with/report.json
	@mkdir -p $(SPARE_COST_DIR)
	signoff run signoff/cxb.toml -D build=$(SPARE_BARE) --only ir --out $(@D) > $(@D).log 2>&1 || (tail -3 $(@D).log; exit 1)

spare-cost: $(SPARE_COST_DIR)/drop_with/report.json $(SPARE_COST_DIR)/drop_without/report.json
	-@$(MAKE) --no-print-directory -s check-clocks CHECK_DEF=$(CHECK_FLOW)/final/cxb.def \
	    CHECK_SPEF=$(CHECK_FLOW)/final/cxb.spef CHECK_DIR=$(SPARE_COST_DIR)/with > /dev/null
	-@$(MAKE) --no-print-directory -s check-clocks CHECK_DEF=$(SPARE_BARE)/flow/final/cxb.def \
	    CHECK_SPEF=$(SPARE_BARE)/flow/final/cxb.spef CHECK_DIR=$(SPARE_COST_DIR)/without > /dev/null
	@python3 flow/spare_cost.py --clocks $(SPARE_COST_DIR)/with/clocks/sta.log $(SPARE_COST_DIR)/without/clocks/sta.log \
	    --drop $(SPARE_COST_DIR)/drop_with/report.json $(SPARE_COST_DIR)/drop_without/report.json
