# four-state run of the RTL from an unknown start, in the simulator
XPROP_DIR = $(BUILD)/checks/xprop
XPROP_CELLS = $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
XPROP_DESIGN ?= design.json
XPROP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(XPROP_DESIGN)"))["files"]))')

check-xprop:
	@mkdir -p $(XPROP_DIR)
	@(printf -- '-v %s\n' $(XPROP_CELLS); printf '%s\n' $(wildcard models/fakeram*.v) $(XPROP_RTL) \
	    tests/xprop/xprop_tb.sv) > $(XPROP_DIR)/xprop.f
	@timeout 900 poppy sim -f $(XPROP_DIR)/xprop.f --top xprop_tb --seed 1 --timescale 1ps/1ps --threads 1 \
	    --build-threads 1 > $(XPROP_DIR)/run.log 2>&1; status=$$?; \
	result=$$(grep '^check-xprop:' $(XPROP_DIR)/run.log); \
	echo "$${result:-check-xprop: no result (exit $$status), see $(XPROP_DIR)/run.log FAIL}"; \
	[ $$status -eq 0 ] && [ -n "$$result" ] && ! echo "$$result" | grep -q 'FAIL$$'

# simulator of check-capture: the check appends the file list, the top and its plusargs
CAPTURE_SIMULATOR = poppy sim --timescale 1ns/1ps -nospecify --seed 1 --threads 1 --build-threads 1
