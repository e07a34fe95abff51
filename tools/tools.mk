# SYNTHESIS
# gatesyn runs the team's script; its settings travel in the environment.
SYNTH_THREADS := 8
SYNTHESIZE = env PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)" \
	DESIGN_NAME=$(DESIGN) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=constraints/flow.sdc \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_REPORTS=$(dir $(NETLIST)) SYNTH_NETLIST=$(NETLIST) \
	gatesyn --run-record $(dir $(NETLIST))synth.run.json tools/synth.tcl

# LAYOUT
# The ORFS stages run in laypnr. The flow gets the netlist from synthesis, so make is
# told that 1_2_yosys.v and 1_2_yosys.sdc are current and never remakes them.
LAYOUT_THREADS := 8
LAYOUT_EXE := /usr/local/bin/laypnr
LAYOUT = $(LAYOUT_EXE) -exit -no_init -threads $(LAYOUT_THREADS)
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(CURDIR)/$(BUILD) \
	OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(LAYOUT_THREADS) \
	-o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc
