# whole sign-off: the layout to GDS and its twin without spares, the configuration with its
# configured mutant draw, and beside it, one after the other, two more draws (seeds 2 and 4) and the
# drop runs of both layouts for the spare cost; then the own checks. At most two sign-off processes
# run at once, since a whole run takes most of the memory.
SIGNOFF_OUT = $(BUILD)/signoff/full
SIGNOFF_JOBS ?= 6
SIGNOFF_ARGS ?=
MUTANT_SEEDS = 2 4
MUTANT_JOBS = 3
GATESIM_RUNS = divsync latency reset_slip reset_slip_burst

.PHONY: signoff signoff-draws signoff-own

signoff-draws:
	@rc=0; \
	for seed in $(MUTANT_SEEDS); do \
	  signoff run signoff/cxb.toml --only mutants --seed $$seed --out $(SIGNOFF_OUT)_seed$$seed -j $(MUTANT_JOBS) \
	      > $(SIGNOFF_OUT)_seed$$seed.log 2>&1 || rc=1; \
	done; \
	$(MAKE) --no-print-directory $(SPARE_COST_DIR)/drop_with/report.json $(SPARE_COST_DIR)/drop_without/report.json || rc=1; \
	exit $$rc

signoff-own:
	@rc=0; \
	$(MAKE) --no-print-directory sim-verilator || rc=1; \
	$(MAKE) --no-print-directory checks || rc=1; \
	$(MAKE) --no-print-directory equiv-final || rc=1; \
	for run in $(GATESIM_RUNS); do \
	  $(MAKE) --no-print-directory gatesim-final GATESIM_TEST=$$run || rc=1; \
	done; \
	$(MAKE) --no-print-directory risk-paths || rc=1; \
	$(MAKE) --no-print-directory spare-cost || rc=1; \
	exit $$rc

signoff: layout bare-layout
	@mkdir -p $(BUILD)/signoff
	@rc=0; \
	signoff run signoff/cxb.toml --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) > $(SIGNOFF_OUT).log 2>&1 & whole=$$!; \
	$(MAKE) --no-print-directory signoff-draws > $(SIGNOFF_OUT)_draws.log 2>&1 & draws=$$!; \
	wait $$whole || rc=1; \
	wait $$draws || rc=1; \
	cat $(SIGNOFF_OUT).log; \
	for seed in $(MUTANT_SEEDS); do echo "== mutant draw, seed $$seed"; cat $(SIGNOFF_OUT)_seed$$seed.log; done; \
	cat $(SIGNOFF_OUT)_draws.log; \
	echo "== own checks"; \
	$(MAKE) --no-print-directory signoff-own || rc=1; \
	exit $$rc
