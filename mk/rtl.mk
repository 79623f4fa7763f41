FLOW_HOME ?= /opt/orfs/flow

RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_MODELS = $(wildcard models/*.v)
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_CELLS = asap7sc7p5t_SEQ_RVT_TT_220101.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_AO_RVT_TT_201020.v
LINT_DIR = $(BUILD)/rtl

# kit models are read as libraries, and scan ports stay open until the chains are stitched;
# below 32 channels the XOFF inputs of the missing channels are unread; the assertions' reset flags
# start at 0 in simulation only, so that nothing is judged before the first reset
lint:
	mkdir -p $(LINT_DIR)
	printf '`verilator_config\n' > $(LINT_DIR)/waivers.vlt
	printf 'lint_off -file "$(KIT_VERILOG)/*"\n' >> $(LINT_DIR)/waivers.vlt
	printf 'lint_off -rule UNUSEDSIGNAL -file "*rtl/cxb.sv" -match "*scan_*"\n' >> $(LINT_DIR)/waivers.vlt
	printf 'lint_off -rule UNUSEDSIGNAL -file "*rtl/cxb_egress.sv" -match "*ilk_tx_xoff*[31:*"\n' >> $(LINT_DIR)/waivers.vlt
	printf 'lint_off -rule PROCASSINIT -file "*rtl/*" -match "*_reset_seen*"\n' >> $(LINT_DIR)/waivers.vlt
	verilator --lint-only -Wall -Wno-SPECIFYIGN --verilate-jobs 1 --timescale 1ns/1ps \
	  --top-module cxb -GNUM_CHANNELS=$(NUM_CHANNELS) \
	  $(LINT_DIR)/waivers.vlt $(RTL_FILES) $(RTL_MODELS) \
	  $(addprefix -v $(KIT_VERILOG)/,$(KIT_CELLS))
