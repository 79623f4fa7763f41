.PHONY: handoff

# hand-off views: GDS, abstract, a timing model for each corner, netlist, parasitics, constraints
# and pin orders. The models are written from constraints without the driving cell, which would
# otherwise count into every arc.
HANDOFF_DIR = $(BUILD)/handoff
HANDOFF_CORNERS = slow typical fast
handoff: $(FINAL_DIR)/cxb.def $(FINAL_DIR)/cxb.gds
	@mkdir -p $(HANDOFF_DIR)
	grep -v set_driving_cell $(FUNC_SDC) > $(FLOW_BUILD)/handoff_views.sdc
	for corner in $(HANDOFF_CORNERS); do \
	    $(ORFS) run RUN_SCRIPT=$(abspath flow/handoff.tcl) RUN_LOG_NAME_STEM=handoff_$$corner \
	        CXB_HANDOFF_CORNER=$$corner CXB_HANDOFF_SDC=$(abspath $(FLOW_BUILD)/handoff_views.sdc) \
	        CXB_HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) > $(FLOW_BUILD)/handoff_$$corner.log 2>&1 \
	        || { tail $(FLOW_BUILD)/handoff_$$corner.log; exit 1; }; \
	done
	cp $(FINAL_DIR)/cxb.gds $(FINAL_DIR)/cxb.v $(FINAL_DIR)/cxb.spef $(HANDOFF_DIR)/
	cp constraints/cxb_func.sdc constraints/cxb_shift.sdc flow/pins_west.txt flow/pins_east.txt $(HANDOFF_DIR)/
	ls -l $(HANDOFF_DIR)
