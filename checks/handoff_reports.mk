# HAND-OFF REPORTS
# Timing, IR, EM, clock, pin and tap reports for the chip top, all from one sign-off
# run: its report, its own copy of the layout, its database and its extraction.
#   make handoff-reports SIGNOFF_RUN=build/signoff/NAME
#   make integration-doc SIGNOFF_RUN=build/signoff/NAME RUN_NAME=signoff-3
REPORTS := build/handoff/reports
RUN_NAME ?= $(notdir $(SIGNOFF_RUN))
CLOCK_SESSIONS := func_slow func_fast shift_slow shift_fast
CLOCK_TABLES := $(CLOCK_SESSIONS:%=$(REPORTS)/clocks_%.tsv)
SPEF_slow := slow_1p08V_125C
SPEF_fast := fast_1p32V_m40C

.PHONY: handoff-reports integration-doc
handoff: handoff-reports

# One corner a session, on the run's database and its extraction at that corner.
$(CLOCK_TABLES): $(REPORTS)/clocks_%.tsv: FORCE
	@mkdir -p $(REPORTS)
	@test -r $(SIGNOFF_RUN)/layout/final.odb || { echo "no layout database in $(SIGNOFF_RUN)"; exit 1; }
	MODE=$(word 1,$(subst _, ,$*)) CORNER=$(word 2,$(subst _, ,$*)) SDC=constraints/$(word 1,$(subst _, ,$*)).sdc \
	    DB=$(SIGNOFF_RUN)/layout/final.odb SPEF=$(SIGNOFF_RUN)/parasitics/$(SPEF_$(word 2,$(subst _, ,$*))).spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" OUT=$@.part \
	    openroad -exit -no_init -threads 3 checks/clock_latency.tcl > $(REPORTS)/clocks_$*.log 2>&1 \
	    || { tail -20 $(REPORTS)/clocks_$*.log; exit 1; }
	mv $@.part $@

# The EM check exits 1 while any item is over its limit. The report script reads its
# verdict and fails only on output that it cannot parse, such as unreadable inputs.
handoff-reports: $(CLOCK_TABLES)
	@test -r $(SIGNOFF_RUN)/report.json || { echo "no sign-off report in $(SIGNOFF_RUN)"; exit 1; }
	python3 checks/supply_em.py $(EM_DEF) $(CHECK_TECH_LEF) $(SIGNOFF_RUN)/ir > $(REPORTS)/supply_em.log 2>&1 || true
	python3 checks/tap_positions.py $(EM_DEF) > $(REPORTS)/taps.rpt || { cat $(REPORTS)/taps.rpt; exit 1; }
	python3 checks/pin_order.py $(EM_DEF) > $(REPORTS)/pin_order.csv
	python3 checks/handoff_reports.py --run $(SIGNOFF_RUN) --em $(REPORTS)/supply_em.log --clocks $(CLOCK_TABLES) --out $(REPORTS)

# Rewrites the generated tables of the integration notes in place, for review and commit.
integration-doc: handoff-reports
	python3 checks/integration_tables.py --reports $(REPORTS) --run $(RUN_NAME) doc/integration.rst
