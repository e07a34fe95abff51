# EQUIVALENCE
# eqcheck proves the scan-stitched global placement equal to the RTL in functional
# mode. It refuses paths through links and inputs in its own folder, so it runs in
# the real build/equiv with every input one folder below.
EQUIV_DIR := build/equiv
EQUIV_INPUTS := $(EQUIV_DIR)/inputs
EQUIV_THREADS := 6
EQUIV_WALL_S := 300
EQUIV_NETLIST = $(EQUIV_DIR)/$(DESIGN)_global.v

EQUIV_LIBERTY = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
EQUIV_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(foreach macro,$(MACROS),$(SRAM_DIR)/lef/$(macro).lef)
EQUIV_CLOCKS = $(shell python3 -c 'import json; print(", ".join(clock["port"] for clock in json.load(open("design.json"))["clocks"]))')
equiv_comma := ,

.PHONY: equiv equiv-reference equiv-netlist

$(EQUIV_INPUTS):
	mkdir -p $@

# REFERENCE
equiv-reference: | $(EQUIV_INPUTS)
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBERTY)) --ignore-assertions \
	    --remove-port scan_out --findings $(EQUIV_DIR)/reference.findings \
	    -o $(EQUIV_INPUTS)/reference.v $(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 \
	    || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

# NETLIST
# The same database gives the whole netlist and a copy without the scan outputs,
# which the reference lacks. The DEF stands in where the database can't be read.
define EQUIV_NETLIST_TCL
if {[string match *.def $$::env(LAYOUT_SOURCE)]} {
    foreach lef $$::env(LEFS) { read_lef $$lef }
    read_def $$::env(LAYOUT_SOURCE)
} else {
    read_db $$::env(LAYOUT_SOURCE)
}
write_verilog $$::env(NETLIST)

foreach port [[ord::get_db_block] getBTerms] {
    if {[string match scan_out* [$$port getName]]} { odb::dbBTerm_destroy $$port }
}
write_verilog $$::env(COMPARED)
endef

equiv-netlist: global_place | $(EQUIV_INPUTS)
	$(file >$(EQUIV_DIR)/netlist.tcl,$(EQUIV_NETLIST_TCL))
	rm -f $(EQUIV_NETLIST) $(EQUIV_INPUTS)/netlist.v
	LAYOUT_SOURCE=$(GLOBAL_PLACE) NETLIST=$(EQUIV_NETLIST) COMPARED=$(EQUIV_INPUTS)/netlist.v \
	    $(LAYOUT) $(EQUIV_DIR)/netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
	|| { echo "database not read, netlist written from $(BUILD)/$(DESIGN)_global.def"; \
	    LAYOUT_SOURCE=$(BUILD)/$(DESIGN)_global.def LEFS="$(EQUIV_LEFS)" NETLIST=$(EQUIV_NETLIST) \
	    COMPARED=$(EQUIV_INPUTS)/netlist.v $(LAYOUT) $(EQUIV_DIR)/netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1; } \
	|| { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }

# JOB
# The reference holds x where the RTL leaves a value open, and such findings need
# golden_x dont_care, so that the netlist may take any value there.
EQUIV_GOLDEN_X = $(if $(shell grep -E '^(x|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/reference.findings),dont_care,free)

define EQUIV_JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/netlist.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(DESIGN)'
verilog_design2_top: '$(DESIGN)'
liberty_files: [$(subst ' ','$(equiv_comma) ',$(patsubst %,'%',$(EQUIV_LIBERTY)))]
mode: replace
golden_x: $(EQUIV_GOLDEN_X)
coarse_cells: true
clock: [$(EQUIV_CLOCKS)]
control_rule: off
constants: {scan_en: 0, test_mode: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $(EQUIV_THREADS)
budget_wall_s: $(EQUIV_WALL_S)
endef

# PROOF
# Only exit 0 is a proof: 1 is a difference, 2 no answer within the budget.
equiv: equiv-reference equiv-netlist
	$(file >$(EQUIV_DIR)/job.yaml,$(EQUIV_JOB))
	@cd "$$(realpath $(EQUIV_DIR))" && rm -f report.json eqcheck.log && \
	    { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	    grep -h 'Verdict' eqcheck.out | sed 's/^.*\] //' || tail -20 eqcheck.out; \
	    [ $$status -eq 0 ] || { grep -h 'diagnosis\|Found difference' eqcheck.out | sed 's/^.*\] //'; \
	    echo "eqcheck exit $$status, see $(EQUIV_DIR)/eqcheck.out"; exit 1; }; }
