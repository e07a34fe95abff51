# RELEASE 1.4 ECO
# CTRL[4] status_no_stop as a metal-only ECO on release 1.3. The patches in eco/ are
# applied to a copy of the RTL, model, testbench and tests, which is synthesized as the
# reference netlist, while main's sources still build release 1.3.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py tests/*.sv tests/*.sh)
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_NETLIST := $(ECO_BUILD)/flow/synth/$(DESIGN).v

.PHONY: eco-src eco-synth eco-start eco
eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_SOURCES) eco/design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.part
	mv $@.part $@

eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD)/flow RTL_FILES="$(ECO_RTL)"

# START
# The ECO is made only on the taped-out database: the rebuilt release 1.3 DEF must have
# the checksum of run signoff-9's DEF.
#   make eco-start ECO_START_DEF=OTHER.def must fail
ECO_START_DEF ?= $(RESULTS)/6_final.def
eco-start: $(FINAL)
	@test -r $(ECO_START_DEF) || { echo "cannot read $(ECO_START_DEF)"; exit 1; }
	@expected=`cat eco/start.sha256`; actual=`sha256sum < $(ECO_START_DEF) | cut -d' ' -f1`; \
	echo "taped-out DEF $$expected"; echo "start DEF     $$actual ($(ECO_START_DEF))"; \
	if [ "$$actual" != "$$expected" ]; then echo "ECO START FAILED: the start DEF is not the taped-out database"; exit 1; fi; \
	echo "ECO START PASS"

# LAYOUT
# The patch and its routes, on the released DEF, then the database, the netlist and the
# GDS of the ECO in a flow variant of its own.
ECO_RESULTS := $(CURDIR)/$(ECO_BUILD)/flow/results/ihp-sg13g2/$(DESIGN)/eco
ECO_METAL := $(ECO_BUILD)/metal
ECO_DEF := $(ECO_RESULTS)/6_final.def
ECO_DB := $(ECO_RESULTS)/6_final.odb
ECO_FINAL := $(ECO_RESULTS)/6_final.gds
ECO_SPARES := $(ECO_RESULTS)/6_final.spares
ECO_START_SPARES := $(RESULTS)/6_final.spares
ECO_ENV = PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)"
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_BUILD)/flow FLOW_VARIANT=eco \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)

$(RESULTS)/6_final.def: $(FINAL)
	@test -r $@

$(ECO_STAMPS)/metal: $(ECO_START_DEF) eco/start.sha256 eco/connections.txt eco/metal.tcl eco/splice.py \
	eco/final.tcl $(ECO_START_SPARES) FORCE
	@mkdir -p $(ECO_STAMPS)
	$(stamp)

$(ECO_DEF): $(ECO_STAMPS)/metal
	$(MAKE) --no-print-directory eco-start
	rm -rf $(ECO_METAL)
	mkdir -p $(ECO_METAL) $(ECO_RESULTS)
	ECO_START_DEF=$(ECO_START_DEF) ECO_CONNECTIONS=eco/connections.txt ECO_OUT=$(ECO_METAL) \
	    MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 $(ECO_ENV) \
	    $(LAYOUT) eco/metal.tcl > $(ECO_METAL)/metal.log 2>&1 || { tail -20 $(ECO_METAL)/metal.log; exit 1; }
	grep -E "^patch:|^held:" $(ECO_METAL)/metal.log
	python3 eco/splice.py $(ECO_METAL)/patched.def $(ECO_METAL)/scratch.def $(ECO_METAL)/touched.txt $@.part
	ECO_DEF=$@.part ECO_DB=$(ECO_DB) ECO_NETLIST=$(ECO_RESULTS)/6_final.v $(ECO_ENV) \
	    $(LAYOUT) eco/final.tcl > $(ECO_METAL)/final.log 2>&1 || { tail -20 $(ECO_METAL)/final.log; exit 1; }
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	awk 'FNR == NR { if ($$1 ~ /^spare_g/) used[$$1] = 1; next } !($$1 in used)' \
	    eco/connections.txt $(ECO_START_SPARES) > $(ECO_SPARES).part
	test -s $(ECO_SPARES).part
	mv $(ECO_SPARES).part $(ECO_SPARES)
	mv $@.part $@

$(ECO_FINAL): $(ECO_DEF)
	mkdir -p $(ECO_BUILD)/flow/logs/ihp-sg13g2/$(DESIGN)/eco
	$(ECO_FLOW) do-gds

eco: $(ECO_FINAL)

# CHECKS
# Loads of each net that the ECO touched, before and after, held to the fanout of eight
#   make check-tapped-nets [TAPPED_TABLE=runs/FILE.rst]
.PHONY: check-tapped-nets eco-picture
check-tapped-nets:
	python3 eco/tapped_nets.py $(ECO_START_DEF) $(ECO_DEF) $(ECO_METAL)/touched.txt $(if $(TAPPED_TABLE),--table $(TAPPED_TABLE))

# The used spare cells and the new routes, for the ECO's run record
ECO_USED = $(shell awk '$$1 ~ /^spare_g/ { print $$1 }' eco/connections.txt | sort -u)
runs/eco.png: $(ECO_DEF) flow/picture.tcl
	VIEW=eco DEF=$(ECO_DEF) PNG=$@ ECO_TOUCHED=$(ECO_METAL)/touched.txt ECO_USED="$(ECO_USED)" QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads 2 flow/picture.tcl > $(ECO_BUILD)/picture.log 2>&1 || { tail -20 $(ECO_BUILD)/picture.log; exit 1; }

# Setup and hold of the used flops' inputs and of the stop flag's input, from a sign-off run
#   make eco-endpoints [ENDPOINT_RUN=build/signoff/NAME]
ENDPOINT_RUN ?= $(ECO_RUN)
.PHONY: eco-endpoints
eco-endpoints:
	python3 eco/endpoints.py $(ENDPOINT_RUN) \
	    $(foreach flop,$(filter %_flop0 %_flop1,$(ECO_USED)),$(flop)/D $(flop)/RESET_B) 'u_compare.seq_fail$$_DFF_PP0_/D'
