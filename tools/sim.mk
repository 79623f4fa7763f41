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
