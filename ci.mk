include tools/equiv.mk

# CONTINUOUS INTEGRATION
# The steps run in order and the first failure ends the run. The last line counts
# the steps that passed and failed.
CI_STEPS := ci-model ci-bench ci-tests ci-flow equiv ci-early

.PHONY: ci ci-model ci-bench ci-tests ci-early
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=1; \
	        echo "== $$step failed, later steps not run"; \
	        break; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model:
	python3 -m pytest -q model/

ci-bench:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants

# Capture reset after a FIFO overflow, with the clear's crossing one edge behind, and
# the verdict of make signoff on made-up failures and pending rows
ci-tests:
	tests/capture_reset_overflow.sh
	sh tests/open_items.sh

# Constraints and taps on the placed design, before any routing
ci-early:
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/$(DESIGN)_global.def
