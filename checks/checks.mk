# OWN CHECKS
# Checks of the routed layout and netlist that the sign-off command does not make.
# Each reads the layout from its own copy, taken again whenever the flow's DEF changes,
# so a flow run that rewrites the DEF meanwhile never leaves a check reading half a file.
CHECKS := build/checks
CHECK_DEF ?= $(RESULTS)/6_final.def
CHECK_LAYOUT := $(CHECKS)/cowfish_tcu_routed.def
CHECK_NETLIST := $(CHECKS)/cowfish_tcu_routed.v
CHECK_TECH_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
SIGNOFF_RUN ?= build/signoff/cowfish_tcu
EM_DEF ?= $(SIGNOFF_RUN)/layout/final.def

.PHONY: check-trunks check-scan check-bist-netlist check-em check-taps FORCE

$(CHECK_LAYOUT): FORCE
	@mkdir -p $(CHECKS)
	@test -r $(CHECK_DEF) || { echo "cannot read $(CHECK_DEF)"; exit 1; }
	@cmp -s $(CHECK_DEF) $@ || { cp $(CHECK_DEF) $@.part && mv $@.part $@; }
	@tail -n 1 $@ | grep -q "END DESIGN" || { echo "$(CHECK_DEF) is cut short"; rm -f $@; exit 1; }

# Fill and decap cells are left out of the netlist, and the chains are traced in it.
$(CHECK_NETLIST): $(CHECK_LAYOUT) checks/write_netlist.tcl
	DEF=$< NETLIST=$@.part openroad -exit -no_init -threads 3 checks/write_netlist.tcl > $(CHECKS)/netlist.log 2>&1 \
	    || { tail -20 $(CHECKS)/netlist.log; exit 1; }
	mv $@.part $@

$(CHECKS)/scan_chains.svh: $(CHECK_LAYOUT) $(CHECK_NETLIST) checks/scan_chains.py
	python3 checks/scan_chains.py $(CHECK_LAYOUT) $(CHECK_NETLIST) $@

check-trunks: $(CHECK_LAYOUT)
	python3 checks/clock_trunks.py $(CHECK_LAYOUT) $(CHECK_TECH_LEF)

check-scan: $(CHECK_NETLIST) $(CHECKS)/scan_chains.svh tests/scan_shift_tb.sv
	tools/netlist_sim.sh scan_shift_tb tests/scan_shift_tb.sv $(CHECK_NETLIST) $(CHECKS) $(CHECKS)/scan_shift.log

check-bist-netlist: $(CHECK_NETLIST) tests/bist_netlist_tb.sv
	tools/netlist_sim.sh bist_netlist_tb tests/bist_netlist_tb.sv $(CHECK_NETLIST) $(CHECKS) $(CHECKS)/bist_netlist.log

# The currents are those of the last sign-off run, so they are read with its own layout.
check-em:
	python3 checks/supply_em.py $(EM_DEF) $(CHECK_TECH_LEF) $(SIGNOFF_RUN)/ir

check-taps: $(CHECK_LAYOUT)
	python3 checks/tap_positions.py $(CHECK_LAYOUT)

# SPARE CELLS AND DEAD CELLS
# The flow writes the spare list from the routed layout, and a metal-only ECO takes out
# the cells that it uses and adds the cells that it abandons. After an ECO the released
# list names the groups that it used.
#   make check-spares [SPARE_TABLE=doc/FILE.rst] [SPARE_LIST=ECO.spares SPARE_RELEASED=RELEASE.spares]
CHECK_CELL_LEFS := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(MACROS:%=$(SRAM_DIR)/lef/%.lef)

.PHONY: check-dead-cells check-spares
check-dead-cells: $(CHECK_LAYOUT)
	@test -r $(SPARE_LIST) || { echo "cannot read the spare list $(SPARE_LIST)"; exit 1; }
	python3 checks/dead_cells.py $(CHECK_LAYOUT) $(SPARE_LIST) $(CHECK_CELL_LEFS)

check-spares: $(CHECK_LAYOUT)
	@test -r $(SPARE_LIST) || { echo "cannot read the spare list $(SPARE_LIST)"; exit 1; }
	python3 checks/spare_groups.py $(CHECK_LAYOUT) $(SPARE_LIST) $(if $(SPARE_TABLE),--table $(SPARE_TABLE)) \
	    $(if $(SPARE_RELEASED),--released $(SPARE_RELEASED))

# Placed cells by class against the synthesis netlist, for the cell count in the run records
CELL_DEF ?= $(RESULTS)/6_final.def
CELL_NETLIST ?= build/flow/synth/cowfish_tcu.v

.PHONY: cell-classes
cell-classes:
	python3 checks/cell_classes.py $(CELL_DEF) $(CELL_NETLIST) --spares $(SPARE_LIST) $(if $(SPARE_RELEASED),--released $(SPARE_RELEASED))

# SEQUENCER INPUTS
# Every sequencer input path at both corners, on a sign-off run's database and extraction.
# It fails where an input or the path onward from its register misses hold or setup, or
# where an input carries a delay cell.
#   make port-inputs SIGNOFF_RUN=build/signoff/NAME RUN_NAME=NAME [PORT_TABLE=runs/FILE.rst]
PORT_SESSIONS := slow fast
PORT_TABLES := $(PORT_SESSIONS:%=$(CHECKS)/port_inputs_%.tsv)
PORT_SPEF_slow := slow_1p08V_125C
PORT_SPEF_fast := fast_1p32V_m40C

.PHONY: port-inputs
$(PORT_TABLES): $(CHECKS)/port_inputs_%.tsv: FORCE
	@mkdir -p $(CHECKS)
	@test -r $(SIGNOFF_RUN)/layout/final.odb || { echo "no layout database in $(SIGNOFF_RUN)"; exit 1; }
	CORNER=$* SDC=constraints/func.sdc DB=$(SIGNOFF_RUN)/layout/final.odb SPEF=$(SIGNOFF_RUN)/parasitics/$(PORT_SPEF_$*).spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
	    OUT=$@.part openroad -exit -no_init -threads 2 checks/port_inputs.tcl > $(CHECKS)/port_inputs_$*.log 2>&1 \
	    || { tail -20 $(CHECKS)/port_inputs_$*.log; exit 1; }
	mv $@.part $@

port-inputs: $(PORT_TABLES)
	python3 checks/port_inputs.py $(PORT_TABLES) --run $(RUN_NAME) \
	    $(if $(PORT_TABLE),--table $(PORT_TABLE))

# CLOCK SPREAD AND RESET TREE
# The core clock's spread and how far the SRAM clocks run ahead of it at the slow corner,
# and the core reset tree's depth and leaves, from a session on a sign-off run's database
# and extraction. Recovery and removal slack come from the sign-off's own timing reports
# and are held to the floors in checks/tree_floors.tsv, which make tree-floors measured
# on release 1.4's run in the same way.
#   make check-tree SIGNOFF_RUN=build/signoff/NAME [RUN_NAME=NAME]
#   make tree-floors SIGNOFF_RUN=RELEASE_RUN RUN_NAME="release 1.4 (run signoff-10)"
TREE_TABLE := $(CHECKS)/tree_slow.tsv
TREE_FLOORS := checks/tree_floors.tsv

.PHONY: check-tree tree-floors
$(TREE_TABLE): FORCE
	@mkdir -p $(CHECKS)
	@test -r $(SIGNOFF_RUN)/layout/final.odb || { echo "no layout database in $(SIGNOFF_RUN)"; exit 1; }
	@test -r $(SIGNOFF_RUN)/parasitics/$(PORT_SPEF_slow).spef || { echo "no slow extraction in $(SIGNOFF_RUN)"; exit 1; }
	CORNER=slow SDC=constraints/func.sdc DB=$(SIGNOFF_RUN)/layout/final.odb SPEF=$(SIGNOFF_RUN)/parasitics/$(PORT_SPEF_slow).spef \
	    PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
	    OUT=$@.part openroad -exit -no_init -threads 2 checks/tree_check.tcl > $(CHECKS)/tree_slow.log 2>&1 \
	    || { tail -20 $(CHECKS)/tree_slow.log; exit 1; }
	mv $@.part $@

check-tree: $(TREE_TABLE)
	python3 checks/tree_check.py $(TREE_TABLE) --timing $(SIGNOFF_RUN)/timing --modes "$(MODES)" \
	    --floors $(TREE_FLOORS) --run "$(RUN_NAME)"

tree-floors:
	python3 checks/tree_check.py --write-floors --timing $(SIGNOFF_RUN)/timing --modes "$(MODES)" \
	    --floors $(TREE_FLOORS) --run "$(RUN_NAME)"
