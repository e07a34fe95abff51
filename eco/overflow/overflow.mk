# RELEASE 1.4.1 ECO
# The capture FIFO's overflow toggle through three stages, as a metal-only ECO on
# release 1.4. The copy of the sources takes release 1.4's patches and then those in
# eco/overflow/, and its netlist is the reference, while main's sources still build
# release 1.3 and eco/ still builds release 1.4.
OVERFLOW_BUILD := build/overflow
OVERFLOW_SRC := $(OVERFLOW_BUILD)/src
OVERFLOW_PATCHES := $(sort $(wildcard eco/overflow/*.patch))
OVERFLOW_DESIGN := $(OVERFLOW_BUILD)/design.json
OVERFLOW_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(OVERFLOW_DESIGN)"))["files"]))')
OVERFLOW_CASES := $(patsubst eco/cases/%,$(OVERFLOW_BUILD)/cases/%,$(wildcard eco/cases/*.patch))

.PHONY: overflow-src overflow-synth overflow-start overflow
overflow-src: $(OVERFLOW_DESIGN) $(OVERFLOW_CASES)

$(OVERFLOW_DESIGN): $(ECO_PATCHES) $(OVERFLOW_PATCHES) $(ECO_SOURCES) eco/design.py
	rm -rf $(OVERFLOW_SRC)
	mkdir -p $(OVERFLOW_SRC)
	cp -r rtl tb model tests design.json $(OVERFLOW_SRC)/
	for patch in $(ECO_PATCHES) $(OVERFLOW_PATCHES); do patch -s -p1 -d $(OVERFLOW_SRC) < $$patch || exit 1; done
	python3 eco/design.py $(OVERFLOW_SRC)/design.json $(OVERFLOW_SRC) > $@.part
	mv $@.part $@

# Release 1.4's planted faults, pointed at this copy
$(OVERFLOW_BUILD)/cases/%.patch: eco/cases/%.patch
	@mkdir -p $(dir $@)
	sed 's|build/eco/src/|$(OVERFLOW_SRC)/|g' $< > $@

overflow-synth: $(OVERFLOW_DESIGN)
	$(MAKE) --no-print-directory synth BUILD=$(OVERFLOW_BUILD)/flow RTL_FILES="$(OVERFLOW_RTL)"

# START
# The ECO is made only on release 1.4's database: the rebuilt 1.4 DEF must have the
# checksum of run signoff-10's DEF.
#   make overflow-start OVERFLOW_START_DEF=OTHER.def must fail
OVERFLOW_START_DEF ?= $(ECO_DEF)
overflow-start: $(ECO_FINAL)
	@test -r $(OVERFLOW_START_DEF) || { echo "cannot read $(OVERFLOW_START_DEF)"; exit 1; }
	@expected=`cat eco/overflow/start.sha256`; actual=`sha256sum < $(OVERFLOW_START_DEF) | cut -d' ' -f1`; \
	echo "release 1.4 DEF $$expected"; echo "start DEF       $$actual ($(OVERFLOW_START_DEF))"; \
	if [ "$$actual" != "$$expected" ]; then echo "ECO START FAILED: the start DEF is not release 1.4's database"; exit 1; fi; \
	echo "ECO START PASS"

# LAYOUT
OVERFLOW_RESULTS := $(CURDIR)/$(OVERFLOW_BUILD)/flow/results/ihp-sg13g2/$(DESIGN)/eco
OVERFLOW_METAL := $(OVERFLOW_BUILD)/metal
OVERFLOW_DEF := $(OVERFLOW_RESULTS)/6_final.def
OVERFLOW_DB := $(OVERFLOW_RESULTS)/6_final.odb
OVERFLOW_FINAL := $(OVERFLOW_RESULTS)/6_final.gds
OVERFLOW_SPARES := $(OVERFLOW_RESULTS)/6_final.spares
OVERFLOW_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(OVERFLOW_BUILD)/flow FLOW_VARIANT=eco \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)

$(OVERFLOW_BUILD)/stamps/metal: $(OVERFLOW_START_DEF) eco/overflow/start.sha256 eco/overflow/connections.txt \
	eco/metal.tcl eco/splice.py eco/final.tcl $(ECO_SPARES) FORCE
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(OVERFLOW_DEF): $(OVERFLOW_BUILD)/stamps/metal
	$(MAKE) --no-print-directory overflow-start
	rm -rf $(OVERFLOW_METAL)
	mkdir -p $(OVERFLOW_METAL) $(OVERFLOW_RESULTS)
	ECO_START_DEF=$(OVERFLOW_START_DEF) ECO_CONNECTIONS=eco/overflow/connections.txt ECO_OUT=$(OVERFLOW_METAL) \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(ECO_ENV) \
	    $(LAYOUT) eco/metal.tcl > $(OVERFLOW_METAL)/metal.log 2>&1 || { tail -20 $(OVERFLOW_METAL)/metal.log; exit 1; }
	grep -E "^patch:|^held:" $(OVERFLOW_METAL)/metal.log
	python3 eco/splice.py $(OVERFLOW_METAL)/patched.def $(OVERFLOW_METAL)/scratch.def $(OVERFLOW_METAL)/touched.txt $@.part
	ECO_DEF=$@.part ECO_DB=$(OVERFLOW_DB) ECO_NETLIST=$(OVERFLOW_RESULTS)/6_final.v $(ECO_ENV) \
	    $(LAYOUT) eco/final.tcl > $(OVERFLOW_METAL)/final.log 2>&1 || { tail -20 $(OVERFLOW_METAL)/final.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.sdc $(OVERFLOW_RESULTS)/6_final.sdc
	awk 'FNR == NR { if ($$1 ~ /^spare_g/) used[$$1] = 1; next } !($$1 in used)' \
	    eco/overflow/connections.txt $(ECO_SPARES) > $(OVERFLOW_SPARES).part
	test -s $(OVERFLOW_SPARES).part
	mv $(OVERFLOW_SPARES).part $(OVERFLOW_SPARES)
	mv $@.part $@

$(OVERFLOW_FINAL): $(OVERFLOW_DEF)
	mkdir -p $(OVERFLOW_BUILD)/flow/logs/ihp-sg13g2/$(DESIGN)/eco
	$(OVERFLOW_FLOW) do-gds

overflow: $(OVERFLOW_FINAL)

# CHECKS
#   make check-overflow-nets [TAPPED_TABLE=runs/FILE.rst]
.PHONY: check-overflow-nets
check-overflow-nets:
	python3 eco/tapped_nets.py $(OVERFLOW_START_DEF) $(OVERFLOW_DEF) $(OVERFLOW_METAL)/touched.txt $(if $(TAPPED_TABLE),--table $(TAPPED_TABLE))

OVERFLOW_USED = $(shell awk '$$1 ~ /^spare_g/ { print $$1 }' eco/overflow/connections.txt | sort -u)
runs/eco-overflow.png: $(OVERFLOW_DEF) flow/picture.tcl
	VIEW=eco DEF=$(OVERFLOW_DEF) PNG=$@ ECO_TOUCHED=$(OVERFLOW_METAL)/touched.txt ECO_USED="$(OVERFLOW_USED)" QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads 2 flow/picture.tcl > $(OVERFLOW_BUILD)/picture.log 2>&1 || { tail -20 $(OVERFLOW_BUILD)/picture.log; exit 1; }
