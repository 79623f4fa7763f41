.PHONY: handoff check-handoff

# hand-off views of the final layout, written afresh on each call
HANDOFF_FINAL = $(BUILD)/flow/final
HANDOFF_ORFS = $(ORFS)
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_WORK = $(HANDOFF_DIR)/work
# the timing views are written from constraints without the driving cell, which would otherwise
# count into every arc
HANDOFF_MODEL_SDC = $(HANDOFF_WORK)/cxb_func_model.sdc
HANDOFF_SESSION = $(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath flow/handoff.tcl) NUM_CORES=$(TOOL_THREADS) \
    CXB_HANDOFF_SDC=$(abspath $(HANDOFF_MODEL_SDC)) CXB_HANDOFF_DIR=$(abspath $(HANDOFF_DIR))
# the open timer for the standalone constraints of each mode
HANDOFF_MODES = func shift capture
HANDOFF_SDC = $(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath flow/handoff_sdc.tcl) OPENROAD_EXE=openroad NUM_CORES=1 \
    CXB_HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) CXB_HANDOFF_WORK=$(abspath $(HANDOFF_WORK)) \
    CXB_HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/cxb.v) CXB_HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/cxb.spef)
# the open timer for latency, port margins and power
HANDOFF_REPORT = $(HANDOFF_ORFS) run RUN_SCRIPT=$(abspath flow/handoff_report.tcl) OPENROAD_EXE=openroad NUM_CORES=1 \
    CXB_HANDOFF_SDC=$(abspath $(FUNC_SDC)) CXB_HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) \
    CXB_HANDOFF_NETLIST=$(abspath $(HANDOFF_DIR)/cxb.v) CXB_HANDOFF_SPEF=$(abspath $(HANDOFF_DIR)/cxb.spef) \
    CXB_HANDOFF_LIMITS=$(abspath signoff/cxb.limits.toml)

handoff: $(HANDOFF_FINAL)/cxb.def $(HANDOFF_FINAL)/cxb.gds
	rm -rf $(HANDOFF_DIR)
	@mkdir -p $(HANDOFF_WORK)

# layout, netlist, parasitics of the kit's one set of extraction rules, constraints, pin orders
	cp $(HANDOFF_FINAL)/cxb.gds $(HANDOFF_FINAL)/cxb.v $(HANDOFF_FINAL)/cxb.spef $(HANDOFF_DIR)/
	cp flow/pins_west.txt flow/pins_east.txt flow/pins_south.txt $(HANDOFF_DIR)/
	grep -v set_driving_cell $(FUNC_SDC) > $(HANDOFF_MODEL_SDC)

# a timing view for each corner, in a session of its own; the abstract and the LVS netlist
	for corner in slow fast; do \
	    $(HANDOFF_SESSION) RUN_LOG_NAME_STEM=handoff_$$corner CXB_HANDOFF_CORNER=$$corner \
	        > $(HANDOFF_WORK)/handoff_$$corner.log 2>&1 || { tail $(HANDOFF_WORK)/handoff_$$corner.log; exit 1; }; \
	done

# standalone constraints of each mode and corner, side by side
	@status=0; pids=""; \
	for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	    $(HANDOFF_SDC) RUN_LOG_NAME_STEM=handoff_sdc_$${mode}_$$corner CXB_HANDOFF_MODE=$$mode CXB_HANDOFF_CORNER=$$corner \
	        CXB_HANDOFF_SOURCE_SDC=$(abspath constraints)/cxb_$$mode.sdc > $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(HANDOFF_MODES); do for corner in slow fast; do \
	    grep -q "^handoff_sdc: $$mode $$corner" $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log \
	        || { tail -3 $(HANDOFF_WORK)/sdc_$${mode}_$$corner.log; status=1; }; \
	done; done; \
	exit $$status

# latency and port margins at slow and fast, power at typical, side by side
	@status=0; pids=""; \
	for corner in slow fast typical; do \
	    $(HANDOFF_REPORT) RUN_LOG_NAME_STEM=handoff_report_$$corner CXB_HANDOFF_CORNER=$$corner \
	        > $(HANDOFF_WORK)/report_$$corner.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	for corner in slow fast typical; do \
	    grep -q "^Error\|^\[ERROR" $(HANDOFF_WORK)/report_$$corner.log && { tail -3 $(HANDOFF_WORK)/report_$$corner.log; status=1; }; \
	done; \
	exit $$status

	$(MAKE) --no-print-directory check-handoff
	ls -l $(HANDOFF_DIR)

# the views read back against each other and against the routed block
check-handoff:
	python3 signoff/scripts/check_handoff.py --views $(HANDOFF_DIR) --sdc $(HANDOFF_MODEL_SDC) --signed $(HANDOFF_WORK) \
	    --lef $(CHECK_LEFS) --slow-libs $(call handoff_libs,SS) --fast-libs $(call handoff_libs,FF) \
	    --layers $(PLATFORM_DIR)/KLayout/asap7.lyt --work $(HANDOFF_WORK)/check \
	    --threads $(shell echo $$(( ($(TOOL_THREADS) + 1) / 2 )))

# the flow's cell libraries of one corner, with the macros
handoff_libs = $(foreach vt,RVT LVT SLVT,$(addprefix $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_,AO_$(vt)_$(1)_nldm_211120.lib.gz \
    INVBUF_$(vt)_$(1)_nldm_220122.lib.gz OA_$(vt)_$(1)_nldm_211120.lib.gz SEQ_$(vt)_$(1)_nldm_220123.lib \
    SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)) \
    $(addprefix $(PLATFORM_DIR)/lib/NLDM/,fakeram_256x128.lib fakeram_256x64.lib fakeram7_64x256.lib)
