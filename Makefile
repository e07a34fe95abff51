include tools/tools.mk
include tools/views.mk

DESIGN := cowfish_tcu
BUILD := build/flow
RESULTS := $(CURDIR)/$(BUILD)/results/ihp-sg13g2/$(DESIGN)/base
STAMPS := $(BUILD)/stamps
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MACROS := RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
MODES := func shift bist

NETLIST := $(BUILD)/synth/$(DESIGN).v
FLOORPLAN := $(RESULTS)/2_floorplan.odb
GLOBAL_PLACE := $(RESULTS)/3_3_place_gp.odb
PLACED := $(RESULTS)/3_place.odb
CTS := $(RESULTS)/4_cts.odb
GLOBAL_ROUTE := $(RESULTS)/5_1_grt.odb
ROUTED := $(RESULTS)/5_route.odb
FINAL := $(RESULTS)/6_final.gds
SPARE_LIST := $(RESULTS)/6_final.spares
SDC_FILES := $(wildcard constraints/*.sdc)
FLOW_FILES := flow/config.mk $(SDC_FILES) tools/tools.mk
FLOORPLAN_FILES := $(FLOW_FILES) $(addprefix flow/,dont_touch.tcl tracks.tcl layers.tcl after_floorplan.tcl \
	scan.tcl scan_swap.tcl ties.tcl macros.tcl after_macros.tcl pins.tcl regions.tcl rows.tcl spare_group.tcl spare_sites.tcl \
	pdn.tcl grid_spread.tcl supply_pins.tcl)
GLOBAL_PLACE_FILES := $(FLOW_FILES) $(addprefix flow/,after_global_place.tcl scan.tcl ties.tcl spare_group.tcl spares.tcl \
	scan_stitch.tcl reset_tree.tcl port_cells.tcl port_lock.tcl spare_hold.tcl)
PLACE_FILES := $(FLOW_FILES) flow/place_repair.tcl flow/dead_cells.tcl
CTS_FILES := $(FLOW_FILES) $(addprefix flow/,scan.tcl spare_group.tcl dead_cells.tcl port_lock.tcl cts_before.tcl cts_after.tcl)
GRT_FILES := $(FLOW_FILES) $(addprefix flow/,global_route.tcl antennas.tcl)

.PHONY: synth floorplan global_place place cts grt route final ci-flow timing pictures FORCE
synth: $(NETLIST)
floorplan: $(FLOORPLAN)
global_place: $(GLOBAL_PLACE)
place: $(PLACED)
cts: $(CTS)
grt: $(GLOBAL_ROUTE)
route: $(ROUTED)
final: $(FINAL)

# STAMPS
# A stamp holds the hash of its stage's inputs and is rewritten only when that hash
# changes, so a stage reruns on new content and never on a new file date alone.
define stamp
	@mkdir -p $(STAMPS)
	@sha256sum $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(STAMPS)/synth: $(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FILES) FORCE
	$(stamp)
$(STAMPS)/floorplan: $(NETLIST) $(FLOORPLAN_FILES) FORCE
	$(stamp)
$(STAMPS)/global_place: $(FLOORPLAN) $(GLOBAL_PLACE_FILES) FORCE
	$(stamp)
$(STAMPS)/place: $(GLOBAL_PLACE) $(PLACE_FILES) FORCE
	$(stamp)
$(STAMPS)/cts: $(PLACED) $(CTS_FILES) FORCE
	$(stamp)
$(STAMPS)/grt: $(CTS) $(GRT_FILES) FORCE
	$(stamp)
$(STAMPS)/route: $(GLOBAL_ROUTE) $(FLOW_FILES) flow/eco.tcl flow/extract.tcl flow/scan.tcl flow/spare_group.tcl \
	flow/dead_cells.tcl checks/clock_trunks.py FORCE
	$(stamp)
$(STAMPS)/final: $(ROUTED) $(FLOW_FILES) FORCE
	$(stamp)

# STAGES
$(NETLIST): $(STAMPS)/synth
	@mkdir -p $(dir $@)
	$(SYNTHESIZE) > $(BUILD)/synth/synth.log 2>&1 || (tail -20 $(BUILD)/synth/synth.log; false)
	@tail -8 $(BUILD)/synth/synth.log

$(FLOORPLAN): $(STAMPS)/floorplan
	@mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	echo "source $(CURDIR)/constraints/flow.sdc" > $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth do-floorplan
	DB=$@ DEF=$(BUILD)/$(DESIGN)_floorplan.def $(LAYOUT) flow/write_def.tcl

$(GLOBAL_PLACE): $(STAMPS)/global_place
	$(FLOW) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	DB=$@ DEF=$(BUILD)/$(DESIGN)_global.def $(LAYOUT) flow/write_def.tcl

$(PLACED): $(STAMPS)/place
	$(FLOW) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	DB=$@ DEF=$(BUILD)/$(DESIGN)_placed.def $(LAYOUT) flow/write_def.tcl

$(CTS): $(STAMPS)/cts
	$(FLOW) do-4_1_cts do-4_cts
	DB=$@ DEF=$(BUILD)/$(DESIGN)_cts.def $(LAYOUT) flow/write_def.tcl

$(GLOBAL_ROUTE): $(STAMPS)/grt
	$(FLOW) do-5_1_grt
	DB=$@ DEF=$(BUILD)/$(DESIGN)_grt.def $(LAYOUT) flow/write_def.tcl

# The ECO repairs slew, capacitance and hold on the extracted wires and reroutes tapered
# clock trunks, before the fill cells go in.
$(ROUTED): $(STAMPS)/route
	$(FLOW) do-5_2_route
	mv $(RESULTS)/5_2_route.odb $(RESULTS)/5_2_route_unrepaired.odb
	$(FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_2_route_eco
	test -s $(RESULTS)/5_2_route.odb
	$(FLOW) do-5_3_fillcell do-5_route do-5_route.sdc
	DB=$@ DEF=$(BUILD)/$(DESIGN)_routed.def $(LAYOUT) flow/write_def.tcl

# The spare list names every cell that may drive nothing: the groups that the flow
# placed, and any cell that a later metal-only ECO abandons and ties.
$(FINAL): $(STAMPS)/final
	$(FLOW) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	awk '/^COMPONENTS/, /^END COMPONENTS/ { if ($$1 == "-" && $$2 ~ /^spare_g[0-9]+_/) print $$2 }' \
	    $(RESULTS)/6_final.def > $(SPARE_LIST).part
	test -s $(SPARE_LIST).part
	mv $(SPARE_LIST).part $(SPARE_LIST)

# CHECKS
# Synthesis through global placement, held to the constraints, the macro and supply
# rules and the floorplan and scan targets.
ci-flow: $(GLOBAL_PLACE)
	for mode in flow $(MODES); do \
	    DEF=$(BUILD)/$(DESIGN)_global.def SDC=constraints/$$mode.sdc openroad -exit -no_init checks/layout_check.tcl \
	        > $(BUILD)/check_$$mode.log 2>&1 || { tail -30 $(BUILD)/check_$$mode.log; exit 1; }; \
	    tail -1 $(BUILD)/check_$$mode.log; \
	done
	python3 checks/floorplan_check.py $(BUILD)/$(DESIGN)_global.def flow/config.mk global

# TIMING
# Worst slacks of a saved stage in the signed-off modes, one corner a session:
# make timing STAGE=place|cts|grt|route
STAGE ?= place
TIMING_DB_place := $(PLACED)
TIMING_DB_cts := $(RESULTS)/4_cts.odb
TIMING_DB_grt := $(RESULTS)/5_1_grt.odb
TIMING_DB_route := $(RESULTS)/6_final.odb
TIMING_TREE_place := 0
TIMING_PARASITICS_place := placement
TIMING_PARASITICS_cts := placement
TIMING_PARASITICS_grt := global_routing
TIMING_PARASITICS_route := extracted
timing: FORCE
	@mkdir -p $(BUILD)/timing
	@for mode in $(MODES); do for corner in slow fast; do \
	    report=$(BUILD)/timing/$(STAGE)_$${mode}_$$corner.rpt; \
	    DB=$(TIMING_DB_$(STAGE)) TREE=$(or $(TIMING_TREE_$(STAGE)),1) PARASITICS=$(TIMING_PARASITICS_$(STAGE)) \
	        MODE=$$mode CORNER=$$corner SDC=constraints/$$mode.sdc PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) \
	        MACROS="$(MACROS)" $(LAYOUT) flow/report_timing.tcl > $$report 2>&1 || { tail -20 $$report; exit 1; }; \
	    echo "$$mode $$corner `grep -E '^(worst slack|tns) (max|min)' $$report | awk '{printf "%s ", $$NF}'`"; \
	done; done

# HAND-OFF
# Views of the final layout for chip integration. Each corner's parasitics and timing
# view come from sessions of their own, and so do the constraints of each mode and
# corner, written out flat. The abstract and the constraints are then checked as handed off.
# The parasitics are OpenROAD's extraction of the final DEF, the one that the sign-off
# timing reads: the router's own extraction of the same layout timed 61 ps less setup
# slack and 37 ps more hold slack at the slow corner (run 017).
# Port delays count from the register nearest each corner's mean clock arrival (run 026),
# so every constraint file holds for its own corner only.
# make handoff HANDOFF_DB=... HANDOFF_DEF=... HANDOFF_GDS=... HANDOFF_SPARES=... HANDOFF=...
HANDOFF ?= build/handoff
HANDOFF_DB ?= $(RESULTS)/6_final.odb
HANDOFF_DEF ?= $(RESULTS)/6_final.def
HANDOFF_GDS ?= $(FINAL)
HANDOFF_SPARES ?= $(SPARE_LIST)
HANDOFF_THREADS := 4
VIEW_CORNERS := slow typ fast
HANDOFF_ENV = HANDOFF=$(HANDOFF) PLATFORM_DIR=$(PLATFORM_DIR) SRAM_DIR=$(SRAM_DIR) MACROS="$(MACROS)"
HANDOFF_SDC := $(foreach mode,$(MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(mode)_$(corner).sdc))

.PHONY: handoff handoff-lef handoff-sdc handoff-timing handoff-liberty signoff
handoff: $(HANDOFF_GDS)
	@for file in $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) $(HANDOFF_SPARES); do test -r $$file || { echo "cannot read $$file"; exit 1; }; done
	@mkdir -p $(HANDOFF)
	rm -f $(foreach mode,$(MODES),$(HANDOFF)/$(mode).sdc) $(HANDOFF_SDC)
	sha256sum $(HANDOFF_DB) $(HANDOFF_DEF) $(HANDOFF_GDS) > $(HANDOFF)/sources.sha256
	cp $(HANDOFF_GDS) $(HANDOFF)/$(DESIGN).gds
	cp $(HANDOFF_SPARES) $(HANDOFF)/$(DESIGN).spares
	for corner in $(VIEW_CORNERS); do \
	    CORNER=$$corner DEF=$(HANDOFF_DEF) SPEF=$(HANDOFF)/$(DESIGN)_$$corner.spef $(HANDOFF_ENV) \
	        openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff_spef.tcl > $(HANDOFF)/spef_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF)/spef_$$corner.log; exit 1; }; \
	    CORNER=$$corner SDC=constraints/views.sdc DB=$(HANDOFF_DB) $(HANDOFF_ENV) $(VIEW_TIMER) flow/handoff.tcl \
	        > $(HANDOFF)/view_$$corner.log 2>&1 || { tail -20 $(HANDOFF)/view_$$corner.log; exit 1; }; \
	done
	for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
	    MODE=$$mode CORNER=$$corner SDC=constraints/$$mode.sdc DEF=$(HANDOFF_DEF) $(HANDOFF_ENV) \
	        openroad -exit -no_init -threads $(HANDOFF_THREADS) flow/handoff.tcl > $(HANDOFF)/sdc_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF)/sdc_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@failed=; \
	python3 checks/lef_abstract.py $(HANDOFF)/$(DESIGN).lef runs/pin_order.csv doc/integration.rst || failed="$$failed lef"; \
	tclsh checks/sdc_standalone.tcl $(HANDOFF_SDC) || failed="$$failed sdc"; \
	if [ -n "$$failed" ]; then echo "hand-off views written, checks failed:$$failed"; exit 1; fi
	@ls $(HANDOFF)

# Checks of views already written
handoff-lef:
	python3 checks/lef_abstract.py $(HANDOFF)/$(DESIGN).lef runs/pin_order.csv doc/integration.rst

handoff-sdc:
	tclsh checks/sdc_standalone.tcl $(HANDOFF_SDC)

# The handed-off netlist, parasitics and constraints in a fresh timing session, one
# mode and corner a session, against every endpoint's slack in the sign-off run of the
# same layout, then the timing views against flat timing:
#   make handoff-timing SIGNOFF_RUN=build/signoff/NAME
handoff-timing:
	@test -n "$(SIGNOFF_RUN)" || { echo "SIGNOFF_RUN is not set"; exit 1; }
	@for mode in $(MODES); do for corner in $(VIEW_CORNERS); do \
	    rm -f $(HANDOFF)/timing_$${mode}_$$corner.tsv; \
	    MODE=$$mode CORNER=$$corner OUT=$(HANDOFF)/timing_$${mode}_$$corner.tsv $(HANDOFF_ENV) \
	        sta -no_splash -exit -threads $(HANDOFF_THREADS) checks/handoff_timing.tcl > $(HANDOFF)/timing_$${mode}_$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF)/timing_$${mode}_$$corner.log; exit 1; }; \
	done; done
	@failed=; \
	python3 checks/handoff_timing.py --run $(SIGNOFF_RUN) --sources $(HANDOFF)/sources.sha256 --timing $(HANDOFF) \
	    --modes "$(MODES)" --corners "$(VIEW_CORNERS)" || failed="$$failed timing"; \
	$(MAKE) --no-print-directory handoff-liberty || failed="$$failed liberty"; \
	if [ -n "$$failed" ]; then echo "hand-off timing checks failed:$$failed"; exit 1; fi

# Each corner's timing view in a top of its own, against flat timing of the netlist
# and parasitics, with the functional constraints of that corner at the same ports
handoff-liberty:
	python3 checks/liberty_view.py --handoff $(HANDOFF) --corners "$(VIEW_CORNERS)" --platform $(PLATFORM_DIR) \
	    --sram $(SRAM_DIR) --macros "$(MACROS)" --threads $(HANDOFF_THREADS) --all-short

# RELEASED DATABASE
# Release 1.4.1 is release 1.3's layout with two metal-only ECOs, and its sources, flow,
# ECO scripts, records and sign-off configurations (cowfish_tcu-eco for release 1.4,
# cowfish_tcu-overflow for release 1.4.1) are those of its commit. That commit's tree is
# written by git archive beside the checkout, as CHECKOUT-release-1.4.1 in the checkout's
# parent folder, so that the sign-off command, which looks for the locked files beside the
# project it runs in, finds there the same ones as in the checkout. Its own make builds and
# signs off both releases there, from the RTL of release 1.3, in its build/, a link to
# build/release-1.4.1 in this checkout. The checkout must hold the commit in its history: a
# shallow clone fails here. Its runs are not recorded: its figures stand in its own
# runs/signoff.csv. tests/release_lock.sh runs the lock group of both its configurations
# in the tree before they are signed off, and fails unless each passes.
RELEASE_COMMIT := 93ab0c3e5a5b560bcf9dbc739f31d4f53b27e661
RELEASE_TREE := $(abspath $(CURDIR)/..)/$(notdir $(CURDIR))-release-1.4.1
RELEASE_BUILD := build/release-1.4.1

# SIGN-OFF
# Main's layout from RTL to GDS, the sign-off command on it, and the checks of our own on
# that layout and on the sources; then the released database, release 1.4.1, and the
# release 1.4 it was made from, built and signed off at their own commit (below). Every
# step runs and each failure is noted. A failure of main's layout whose name heads a row
# of signoff/pending is an open item, as the sign-off command treats its own rows: the
# target ends OPEN and passes if every failure is such a row, and fails on any other
# failure, or on a row of signoff/pending that names one of these checks when it passed.
# The sequencer inputs still carry hold delay cells, since their registers would have to
# be clocked outside the core tree's 0.3 ns bound to do without (doc/plan.rst), so
# port-inputs is run and recorded but does not decide the sign-off. Only the lines that
# call make hold $(MAKE), so make -n runs nothing else.
# SIGNOFF_ARGS=--record writes main's figures to runs/signoff.csv.
OWN_CHECKS := check-trunks check-scan check-bist-netlist check-em check-taps check-dead-cells check-spares check-tree
SIGNOFF_FAILED := $(BUILD)/signoff_failed.txt
SIGNOFF_RUN_DIR := build/signoff/$(DESIGN)
signoff: $(FINAL) $(RELEASE_TREE)/commit
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || echo signoff >> $(SIGNOFF_FAILED)
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check SIGNOFF_RUN=$(SIGNOFF_RUN_DIR) || echo $$check >> $(SIGNOFF_FAILED); done
	tests/stop_latency.sh || echo stop_latency >> $(SIGNOFF_FAILED)
	tests/capture_reset_overflow.sh || echo capture_reset_overflow >> $(SIGNOFF_FAILED)
	tools/reset_xcheck.sh || echo reset_xcheck >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory port-inputs SIGNOFF_RUN=$(SIGNOFF_RUN_DIR) RUN_NAME=$(DESIGN) || echo "port-inputs fails on the listed hold delay cells: recorded, not required"
	tests/release_lock.sh $(RELEASE_TREE) || echo release-lock >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -C $(RELEASE_TREE) signoff-1.4 SIGNOFF_ARGS= || echo release-1.4 >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory -C $(RELEASE_TREE) signoff SIGNOFF_ARGS= || echo release-1.4.1 >> $(SIGNOFF_FAILED)
	@mkdir -p build/signoff
	@for name in $(DESIGN)-eco $(DESIGN)-overflow; do ln -sfn ../$(notdir $(RELEASE_BUILD))/signoff/$$name build/signoff/$$name; done
	@sh checks/open_items.sh $(SIGNOFF_FAILED) signoff/pending "$(OWN_CHECKS) stop_latency capture_reset_overflow reset_xcheck"

$(RELEASE_TREE)/commit: FORCE
	@if [ "`cat $@ 2>/dev/null`" != $(RELEASE_COMMIT) ]; then \
	    git cat-file -e $(RELEASE_COMMIT)^{commit} || { echo "commit $(RELEASE_COMMIT) of release 1.4.1 is not in this checkout"; exit 1; }; \
	    rm -rf $(RELEASE_TREE) && mkdir -p $(RELEASE_TREE) $(RELEASE_BUILD) && \
	    git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_TREE) && \
	    ln -s ../$(notdir $(CURDIR))/$(RELEASE_BUILD) $(RELEASE_TREE)/build && echo $(RELEASE_COMMIT) > $@; \
	fi

# The released database alone, with a failure list of its own: make signoff-release
.PHONY: signoff-release
RELEASE_FAILED := $(BUILD)/signoff_release_failed.txt
signoff-release: $(RELEASE_TREE)/commit
	@rm -f $(RELEASE_FAILED)
	tests/release_lock.sh $(RELEASE_TREE) || echo release-lock >> $(RELEASE_FAILED)
	$(MAKE) --no-print-directory -C $(RELEASE_TREE) signoff-1.4 SIGNOFF_ARGS= || echo release-1.4 >> $(RELEASE_FAILED)
	$(MAKE) --no-print-directory -C $(RELEASE_TREE) signoff SIGNOFF_ARGS= || echo release-1.4.1 >> $(RELEASE_FAILED)
	@mkdir -p build/signoff
	@for name in $(DESIGN)-eco $(DESIGN)-overflow; do ln -sfn ../$(notdir $(RELEASE_BUILD))/signoff/$$name build/signoff/$$name; done
	@sh checks/open_items.sh $(RELEASE_FAILED) signoff/pending ""

# Pictures of the final DEF: the floorplan with the spare groups for the README, and
# the supply grid alone for the grid's run records
runs/layout.png runs/grid.png: runs/%.png: $(FINAL)
	VIEW=$* DEF=$(RESULTS)/6_final.def PNG=$@ HEIGHT=800 QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_init -threads 2 flow/picture.tcl > $(BUILD)/picture_$*.log 2>&1 || { tail -20 $(BUILD)/picture_$*.log; exit 1; }

pictures: FORCE
	for stage in floorplan global placed; do \
	    DEF=$(BUILD)/$(DESIGN)_$$stage.def PNG=$(BUILD)/$(DESIGN)_$$stage.png QT_QPA_PLATFORM=offscreen \
	        openroad -exit -no_init -threads 2 flow/picture.tcl > $(BUILD)/picture_$$stage.log 2>&1 \
	        || { tail -20 $(BUILD)/picture_$$stage.log; exit 1; }; \
	done

include model/model.mk
include checks/checks.mk
include ci.mk
include checks/handoff_reports.mk
