POPPY_SEED ?= 1

# simulator runs of every bench run, four-state, one build a run
sim: $(SIM_DIR)/bench.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/:/ +/g') +period_ns=$(ROOT_PERIOD_NS)"; \
	  log=$(SIM_DIR)/poppy_$$(echo $$run | tr ':=' '__').log; \
	  poppy sim -f $(SIM_DIR)/bench.f --top $(BENCH_TOP) --seed $(POPPY_SEED) --timescale 1ps/1ps \
	    --threads 1 --build-threads 2 $$args > $$log 2>&1; rc=$$?; \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS %-22s %s\n' "$$run" "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    failed=1; printf 'FAIL %-22s %s\n' "$$run" "$$(grep -m1 -E 'ERROR|BENCH FAIL|rror' $$log)"; \
	  fi; \
	done; \
	exit $$failed

# one run of the routed netlist (divsync unless GATESIM_TEST names another), four-state from X, with the kit's cell models and no
# cell delays. The kit has RVT models only, so LVT and SLVT cells are read as their RVT
# twins, which have the same function.
GATESIM_DIR = $(BUILD)/gatesim/$(GATESIM_TEST)
GATESIM_NETLIST ?= $(BUILD)/flow/final/cxb.v
GATESIM_TEST ?= divsync
GATESIM_TIMEOUT ?= 600
GATESIM_CELLS = $(addprefix $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_,AO_RVT_TT_201020.v \
    INVBUF_RVT_TT_201020.v OA_RVT_TT_201020.v SEQ_RVT_TT_220101.v SIMPLE_RVT_TT_201020.v)
GATESIM_SRAMS = models/fakeram_256x128.v models/fakeram_256x64.v models/fakeram7_64x256.v

.PHONY: gatesim-final

gatesim-final:
	@rm -rf $(GATESIM_DIR) && mkdir -p $(GATESIM_DIR)
	@for file in $(GATESIM_NETLIST) $(GATESIM_CELLS) $(GATESIM_SRAMS) $(BENCH_SOURCES); do \
	  [ -s $$file ] || { echo "gatesim-final: missing $$file FAIL"; exit 1; }; \
	done
	@sed -E 's/_ASAP7_75t_S?L\b/_ASAP7_75t_R/g' $(GATESIM_NETLIST) > $(GATESIM_DIR)/cxb.v
	@(printf -- '-v %s\n' $(GATESIM_CELLS); printf '%s\n' $(GATESIM_SRAMS) $(GATESIM_DIR)/cxb.v $(BENCH_SOURCES)) \
	    > $(GATESIM_DIR)/gatesim.f
	@start=$$(date +%s); \
	timeout $(GATESIM_TIMEOUT) poppy sim -f $(GATESIM_DIR)/gatesim.f --top $(BENCH_TOP) --seed $(POPPY_SEED) \
	    --timescale 1ps/1ps -nospecify --threads 1 --build-threads 2 +test=$(GATESIM_TEST) \
	    +period_ns=$(ROOT_PERIOD_NS) > $(GATESIM_DIR)/run.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	log=$(GATESIM_DIR)/run.log; \
	if [ $$status -eq 124 ]; then reason="timed out after $(GATESIM_TIMEOUT) s"; \
	elif [ $$status -ne 0 ]; then reason="exit $$status: $$(grep -m1 -E 'ERROR|rror' $$log)"; \
	elif ! grep -q '^run $(GATESIM_TEST): ' $$log; then reason="no result line for run $(GATESIM_TEST)"; \
	elif grep -q -E '^ERROR|BENCH FAIL' $$log; then reason="$$(grep -m1 -E '^ERROR|BENCH FAIL' $$log)"; \
	elif ! grep -q '^BENCH PASS' $$log; then reason="no BENCH PASS line"; \
	else reason=""; fi; \
	if [ -n "$$reason" ]; then \
	  echo "gatesim-final: test=$(GATESIM_TEST) on $(GATESIM_NETLIST), $$seconds s, $$reason, see $$log FAIL"; exit 1; \
	fi; \
	echo "gatesim-final: test=$(GATESIM_TEST) on $(GATESIM_NETLIST), $$seconds s, $$(grep '^run $(GATESIM_TEST): ' $$log) PASS"
