include tools/equiv.mk

# CONTINUOUS INTEGRATION
# The steps run in order and the first failure ends the run. The last line counts
# the steps that passed and failed.
CI_STEPS := ci-model ci-bench ci-eco-bench ci-flow equiv ci-early

.PHONY: ci ci-model ci-bench ci-eco-bench ci-early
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

# Release 1.4.1's twice-patched RTL, model and testbench, and its capture reset test
ci-eco-bench: $(OVERFLOW_DESIGN) $(OVERFLOW_CASES)
	cd $(OVERFLOW_SRC) && python3 -m pytest -q model/
	signoff run signoff/$(DESIGN)-overflow.toml --only lock,design,bench,coverage,mutants
	cd $(OVERFLOW_SRC) && BUILD_DIR=$(CURDIR)/$(OVERFLOW_BUILD)/tb bash tests/capture_reset_overflow.sh

# Constraints and taps on the placed design, before any routing
ci-early:
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/$(DESIGN)_global.def
