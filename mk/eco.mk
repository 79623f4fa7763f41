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

eco-sim: $(ECO_SRC)/design.json
	$(MAKE) --no-print-directory sim-verilator SIM_DIR=$(ECO_DIR)/tb \
	    RTL_SOURCES="$(sort $(wildcard $(ECO_SRC)/rtl/*.sv))" BENCH_SOURCES=$(ECO_SRC)/tb/cxb_tb.sv
