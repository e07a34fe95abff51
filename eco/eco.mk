# FAIL LOG KEEP-FIRST ECO
# The frozen design stays as it is. The patches in eco/ are applied to a copy of its
# RTL, model, testbench and tests, which is then synthesized as the reference netlist.
ECO_BUILD := build/eco
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.svh model/*.py model/murphi/*.m tests/*.sv tests/*.sh)
ECO_DESIGN := $(ECO_BUILD)/design.json
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_NETLIST := $(ECO_BUILD)/flow/synth/$(DESIGN).v

.PHONY: eco-src eco-synth
eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): $(ECO_PATCHES) $(ECO_SOURCES) eco/design.py
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model tests design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done
	python3 eco/design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.part
	mv $@.part $@

# The netlist's own rule is the frozen design's synthesis, run on the copy.
eco-synth: $(ECO_DESIGN)
	$(MAKE) --no-print-directory synth BUILD=$(ECO_BUILD)/flow RTL_FILES="$(ECO_RTL)"

# NETLIST PATCH
# Compare points of the released layout's netlist and the resynthesized one, and the
# cells that build the changed points in the released netlist.
ECO_CONES := $(ECO_BUILD)/cones
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_LIBERTY := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
ECO_MACRO_LIBERTY := $(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
ECO_JSON = yosys -q -p "read_liberty -lib $(ECO_LIBERTY) $(ECO_MACRO_LIBERTY); read_verilog $(1); hierarchy -top $(DESIGN); write_json $(2)"

.PHONY: eco-cones eco-patch eco-repair eco
eco-cones: $(ECO_CONES)/patch.tcl

$(ECO_STAMPS)/cones: $(RESULTS)/6_final.v eco/cones.py FORCE
	@mkdir -p $(ECO_STAMPS)
	$(stamp)

$(ECO_CONES)/patch.tcl: $(ECO_STAMPS)/cones eco-synth
	@mkdir -p $(ECO_CONES)
	$(call ECO_JSON,$(RESULTS)/6_final.v,$(ECO_CONES)/released.json)
	$(call ECO_JSON,$(ECO_NETLIST),$(ECO_CONES)/new.json)
	python3 eco/cones.py --released $(ECO_CONES)/released.json --new $(ECO_CONES)/new.json --top $(DESIGN) \
	    --liberty $(ECO_LIBERTY) --patch $@.part --report $(ECO_CONES)/cones.txt
	mv $@.part $@
	@head -4 $(ECO_CONES)/cones.txt

# LAYOUT
# The patch and its repair run on the released routed database in a flow variant of
# their own, which then takes the released flow's last steps to GDS.
ECO_RESULTS := $(CURDIR)/$(ECO_BUILD)/flow/results/ihp-sg13g2/$(DESIGN)/eco
ECO_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(ECO_BUILD)/flow FLOW_VARIANT=eco \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS)
ECO_PATCHED := $(ECO_RESULTS)/5_9_patched.odb
ECO_ROUTED := $(ECO_RESULTS)/5_route.odb
ECO_FINAL := $(ECO_RESULTS)/6_final.gds

eco-patch: $(ECO_PATCHED)
eco-repair: $(ECO_ROUTED)
eco: $(ECO_FINAL)

$(ECO_STAMPS)/patch: $(FINAL) $(ECO_CONES)/patch.tcl eco/patch.tcl $(FLOW_FILES) flow/scan.tcl FORCE
	@mkdir -p $(ECO_STAMPS)
	$(stamp)
$(ECO_STAMPS)/repair: $(ECO_PATCHED) eco/repair.tcl flow/extract.tcl checks/clock_trunks.py FORCE
	@mkdir -p $(ECO_STAMPS)
	$(stamp)
$(ECO_STAMPS)/final: $(ECO_ROUTED) FORCE
	@mkdir -p $(ECO_STAMPS)
	$(stamp)

$(ECO_PATCHED): $(ECO_STAMPS)/patch
	@mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/5_9_release.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/5_9_release.sdc
	ECO_PATCH=$(CURDIR)/$(ECO_CONES)/patch.tcl $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/patch.tcl RUN_LOG_NAME_STEM=5_9_patch
	test -s $@

$(ECO_ROUTED): $(ECO_STAMPS)/repair
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/repair.tcl RUN_LOG_NAME_STEM=5_9_repair
	test -s $@

$(ECO_FINAL): $(ECO_STAMPS)/final
	$(ECO_FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
