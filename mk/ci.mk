CI_CHECKS ?= lock,design,bench,coverage,mutants
CI_STEPS = lint sim-verilator ci-signoff place check-floorplan equiv early

.PHONY: ci ci-signoff

ci-signoff:
	signoff run signoff/cxb.toml --only $(CI_CHECKS) --out $(BUILD)/signoff/ci -j 8

# every step runs, and the closing line counts them
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step passed"; \
	  else failed=$$((failed + 1)); echo "== $$step FAILED"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
