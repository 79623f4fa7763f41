# the bench reads the channel count from the ID register, so another count only sets the
# parameter of the top level, in a build folder of its own
BENCH_DEFINES := $(if $(filter-out 16,$(NUM_CHANNELS)),+define+CXB_NUM_CHANNELS=$(NUM_CHANNELS))
SIM_DIR := $(BUILD)/tb$(if $(BENCH_DEFINES),_$(NUM_CHANNELS))
BENCH_TOP := cxb_tb
BENCH_SOURCES := tb/cxb_tb.sv
RTL_SOURCES := $(sort $(wildcard rtl/*.sv))
SRAM_MODELS := $(sort $(wildcard models/fakeram*.v))
CELL_MODELS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v))
ROOT_PERIOD_NS := 0.888889

# one entry a run; a colon separates further plusargs
BENCH_RUNS := test=workload test=latency+read_pair test=random:seed=1 test=reset_root+reset_slip+reset_slip_burst test=reset_half test=reset_qtr \
              test=malformed test=flow test=divsync test=regs test=hazard test=ready
# runs that start again from a random state of every register and memory, as after power-up: the
# bench and the RTL's assertions must judge nothing before each domain's reset has acted
RANDOM_START_RUNS := test=workload test=random:seed=1 test=reset_root+reset_slip+reset_slip_burst test=reset_half test=reset_qtr test=regs \
              test=divsync test=latency+read_pair
RANDOM_START_SEEDS ?= 1 2

run_args = +$(subst :, +,$(1)) +period_ns=$(ROOT_PERIOD_NS)
run_name = $(subst =,_,$(subst :,_,$(1)))

.PHONY: sim sim-verilator model-test random-cases read-pair-cases

$(SIM_DIR)/bench.f: $(RTL_SOURCES) $(SRAM_MODELS) $(BENCH_SOURCES) mk/sim.mk
	@mkdir -p $(SIM_DIR)
	@printf '%s\n' $(BENCH_DEFINES) $(addprefix -v ,$(CELL_MODELS)) $(SRAM_MODELS) $(RTL_SOURCES) $(BENCH_SOURCES) > $@

$(SIM_DIR)/verilator/V$(BENCH_TOP): $(SIM_DIR)/bench.f
	verilator --binary --timing --timescale 1ps/1ps --x-initial unique --x-assign unique -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
	  --top-module $(BENCH_TOP) -Mdir $(SIM_DIR)/verilator -f $(SIM_DIR)/bench.f > $(SIM_DIR)/verilator.log 2>&1 \
	  || { tail -30 $(SIM_DIR)/verilator.log; exit 1; }

# every run must end with BENCH PASS and exit 0
sim-verilator: $(SIM_DIR)/verilator/V$(BENCH_TOP)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args="+$$(echo $$run | sed 's/:/ +/g') +period_ns=$(ROOT_PERIOD_NS)"; \
	  log=$(SIM_DIR)/verilator/$$(echo $$run | tr ':=' '__').log; \
	  start=$$(date +%s%N); \
	  $(SIM_DIR)/verilator/V$(BENCH_TOP) $$args > $$log 2>&1; rc=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS %-22s %6d ms  %s\n' "$$run" $$ms "$$(grep '^FIGURE' $$log | tr '\n' ' ')"; \
	  else \
	    failed=1; printf 'FAIL %-22s %6d ms  %s\n' "$$run" $$ms "$$(grep -m1 -E 'ERROR|BENCH FAIL|Error' $$log)"; \
	  fi; \
	done; \
	for seed in $(RANDOM_START_SEEDS); do \
	for run in $(RANDOM_START_RUNS); do \
	  args="+$$(echo $$run | sed 's/:/ +/g') +period_ns=$(ROOT_PERIOD_NS) +verilator+rand+reset+2 +verilator+seed+$$seed"; \
	  log=$(SIM_DIR)/verilator/random_start_$${seed}_$$(echo $$run | tr ':=' '__').log; \
	  start=$$(date +%s%N); \
	  $(SIM_DIR)/verilator/V$(BENCH_TOP) $$args > $$log 2>&1; rc=$$?; \
	  ms=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$rc -eq 0 ] && grep -q '^BENCH PASS' $$log && ! grep -q 'BENCH FAIL' $$log; then \
	    printf 'PASS %-22s %6d ms  random start, seed %s\n' "$$run" $$ms $$seed; \
	  else \
	    failed=1; printf 'FAIL %-22s %6d ms  random start, seed %s: %s\n' "$$run" $$ms $$seed \
	      "$$(grep -m1 -E 'ERROR|BENCH FAIL|Error|Assertion|assert' $$log)"; \
	  fi; \
	done; \
	done; \
	exit $$failed

# read_pair sustained over 4,800 lines after 1,200 at several device latencies, as given in
# Interface, "Latency and throughput": lowest:highest:seed. A case below the stated figure
# prints its figure and FAIL; the target fails only when a case gives no figure or fails on
# anything else.
READ_PAIR_CASES := 20:20:1 60:60:1 64:64:1 68:68:1 72:72:1 76:76:1 80:80:1 84:84:1 160:160:1 \
                   16:60:1 16:60:2 16:60:3 16:60:4 20:60:1 20:60:2 20:60:3 20:60:4

read-pair-cases: $(SIM_DIR)/verilator/V$(BENCH_TOP)
	@bad=0; for c in $(READ_PAIR_CASES); do \
	  lo=$${c%%:*}; rest=$${c#*:}; hi=$${rest%%:*}; seed=$${rest#*:}; \
	  log=$(SIM_DIR)/verilator/read_pair_case_$${lo}_$${hi}_$${seed}.log; \
	  $(SIM_DIR)/verilator/V$(BENCH_TOP) +test=read_pair +seed=$$seed +pair_lat_min=$$lo +pair_lat_max=$$hi \
	    +pair_warm=1200 +pair_lines=4800 +period_ns=$(ROOT_PERIOD_NS) > $$log 2>&1; \
	  fig=$$(sed -n 's/^FIGURE read_pair_gbps //p' $$log); \
	  rt=$$(sed -n 's/.*round trip in the window \([0-9.]*\) root cycles on average, at most \([0-9]*\).*/\1 \2/p' $$log); \
	  other=$$(grep -E 'ERROR|Error|Assertion|Fatal' $$log | grep -v -e '^ERROR .*below the stated 28.8 GB/s' \
	    -e 'Assertion failed in cxb_tb.finish_run: bench failed' -e '%Error: tb/cxb_tb.sv:[0-9]*: Verilog .stop'); \
	  if [ -z "$$fig" ] || [ -z "$$rt" ] || [ -n "$$other" ]; then bad=1; printf 'BROKEN %s\n' "$$c"; continue; fi; \
	  if grep -q '^BENCH PASS' $$log; then v=PASS; else v=FAIL; fi; \
	  printf '%s channels, device latency %3s to %3s, seed %s: %s GB/s, round trip %s on average and at most %s root cycles, %s\n' \
	    $(NUM_CHANNELS) $$lo $$hi $$seed $$fig $$rt $$v; \
	done; exit $$bad

model-test:
	python3 model/cxb_model.py --self-test

random-cases:
	python3 model/cxb_model.py --gen tests/cases --seed 1 --channels $(NUM_CHANNELS) --count 700

include tools/sim.mk
