source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_unrepaired.odb 5_1_grt.sdc
source [file join $::env(FLOW_DIR) scan.tcl]
source [file join $::env(FLOW_DIR) spare_group.tcl]
source [file join $::env(FLOW_DIR) dead_cells.tcl]
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# PARASITICS
# Extracted as the sign-off extracts, so that the margins kept here are the ones that
# sign-off reads: OpenROAD's extraction of the DEF with the same rules, each via at the
# technology LEF's resistance, and the rules' capacitance scaled by 1.12 at the slow
# corner and 0.88 at the fast one, the spread of the kit's other rule sets. The router's
# own extraction of the same wires read up to 0.05 ns more hold slack at a fail-log macro
# input, on a clock net whose vias it counts at less resistance (run 025).
set ::cut_ohms {}
set stream [open $::env(TECH_LEF)]
set layer ""
foreach line [split [read $stream] \n] {
    if {[regexp {^\s*LAYER (\S+)\s*$} $line -> name]} { set layer $name; set cut 0 }
    if {$layer eq ""} continue
    if {[regexp {^\s*TYPE\s+CUT\s*;} $line]} { set cut 1 }
    if {$cut && [regexp {^\s*RESISTANCE ([0-9.eE+-]+)\s*;} $line -> ohms]} { dict set ::cut_ohms $layer $ohms }
    if {[regexp "^\\s*END $layer\\s*\$" $line]} { set layer "" }
}
close $stream
if {![dict size $::cut_ohms]} { utl::error FLW 976 "no via resistance found in $::env(TECH_LEF)" }
set ::capacitance_scale {slow 1.12 fast 0.88}

proc signoff_parasitics {} {
    set def [file join $::env(RESULTS_DIR) 5_2_route_eco_extract.def]
    set spef [file join $::env(RESULTS_DIR) 5_2_route_eco.spef]
    write_def $def
    set log [file join $::env(LOG_DIR) 5_2_route_eco_extract.log]
    if {[catch {exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef CUT_OHMS=$::cut_ohms \
                    openroad -exit -no_init -threads 4 [file join $::env(FLOW_DIR) extract.tcl] > $log 2>@1} message]} {
        utl::error FLW 978 "extraction failed, see $log: $message"
    }
    set stream [open $spef]
    set text [read $stream]
    close $stream
    dict for {corner scale} $::capacitance_scale {
        if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled]} {
            utl::error FLW 977 "no capacitance unit of 1 PF in the extracted parasitics"
        }
        set stream [open $spef.$corner w]
        puts -nonewline $stream $scaled
        close $stream
        read_spef -corner $corner $spef.$corner
        file delete $spef.$corner
    }
    file delete $spef $def
    report_worst_slack -min -digits 3
    report_worst_slack -max -digits 3
}
signoff_parasitics

# DESIGN RULES, SETUP AND HOLD
# Slew, capacitance, setup and hold are repaired again on the extracted wires, with
# 0.75 ns of setup and 0.07 ns of hold in hand, so that the rerouted layout keeps the
# margins of the plan at sign-off. At 0.2 ns of setup the first layout of release 1.3
# signed off at +0.41 ns on three paths from the tag window, which the repair had left
# alone above its margin, and at 0.6 ns it came to +0.61 ns (run 032). The tree's
# drivers are held, and only new and resized cells move.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

set db [ord::get_db]

# SYNCHRONIZER RESETS
# At the tree's centre each reset synchronizer stands close to its port's cell, and in
# shift mode, where the port's reset is timed against the capture clock, removal at the
# capture synchronizer failed by 7 ps at the fast corner (run 035, r4; 0.248 ns on release
# 1.4). The synchronizers' own reset pins take the port's reset through two delay cells.
# Repair may have split the port's long wire to a synchronizer with buffers, so that its
# flops take their reset from nets one behind the other; each such net then gets two
# delay cells of its own, in front of the synchronizer's pins on it alone.
set delay_master [$db findMaster sg13g2_dlygate4sd3_1]
foreach sync {u_core_reset u_cap_reset} {
    set groups {}
    foreach inst [$block getInsts] {
        if {![string match $sync.* [$inst getName]]} continue
        set iterm [$inst findITerm RESET_B]
        if {$iterm eq "NULL"} continue
        if {[$iterm getNet] eq "NULL"} { utl::error FLW 947 "[$inst getName] has no reset net" }
        dict lappend groups [[$iterm getNet] getName] $iterm
    }
    if {![dict size $groups]} { utl::error FLW 948 "no flop of $sync has a reset pin" }
    set count 0
    dict for {name pins} $groups {
        set net [$block findNet $name]
        lassign [[[lindex $pins 0] getInst] getLocation] x y
        for {set stage 0} {$stage < 2} {incr stage} {
            set delay [odb::dbInst_create $block $delay_master ${sync}_reset_delay_$count]
            set next [odb::dbNet_create $block ${sync}_reset_delayed_$count]
            incr count
            [$delay findITerm A] connect $net
            [$delay findITerm X] connect $next
            $delay setLocation $x $y
            $delay setPlacementStatus PLACED
            $delay setDoNotTouch 1
            set net $next
        }
        foreach iterm $pins { $iterm connect $net }
    }
    utl::info FLW 946 "$sync: [llength [join [dict values $groups]]] reset pin(s) on [dict size $groups] net(s), $count delay cells"
}
global_connect
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} { lappend tree_cells [$driver getInst] }
}
lappend tree_cells {*}[spare_flops]
foreach inst $tree_cells { $inst setDoNotTouch 1 }
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin 0.75 -repair_tns 100
repair_timing -hold -hold_margin 0.07
foreach inst $tree_cells { $inst setDoNotTouch 0 }
set swept [remove_dead_cells]

# Unchanged cells are locked while the new and resized ones are legalized, and every
# net of a changed cell is routed again.
proc changed_nets {masters} {
    set changed 0
    set locked {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
            continue
        }
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    utl::info FLW 970 "ECO: $changed cells added or resized, [dict size $nets] nets to route again"
    return $nets
}
set rerouted [dict merge [changed_nets $masters] $swept]

# TRUNK NETS
# The router may move wires of other nets to make way, and a moved trunk can come out
# tapered. Trunk nets that are not being routed again are therefore held as they are.
set trunk_nets {}
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { lappend trunk_nets $net }
}
proc hold_trunks {nets free} {
    foreach net $nets { $net setDoNotTouch [expr {[$net getName] ni $free}] }
}

# ROUTING
proc route_again {nets trunk_nets} {
    hold_trunks $trunk_nets [dict keys $nets]
    foreach net [dict values $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1
}
route_again $rerouted $trunk_nets

# CLOCK TRUNKS
# The router writes default-width wire where it cannot keep the trunk rule beside the
# pins of other nets, even far from the trunk's own pins, and it does so on nets whose
# tapering is turned off. Each such trunk is routed again with its tapered stretches
# blocked on their layer, in rounds, until the trunk check passes. The blockages go
# once the last round is routed. Release 1.5 has more trunk nets (the SRAM branches and
# the clock roots' trunks), and layout r4 took seven rounds, so up to twenty may run.
set ::trunk_def [file join $::env(RESULTS_DIR) 5_2_route_eco_trunks.def]
set ::trunk_nets $trunk_nets

proc trunk_report {} {
    write_def $::trunk_def
    catch {exec python3 [file join $::env(FLOW_DIR) .. checks clock_trunks.py] $::trunk_def $::env(TECH_LEF)} report
    file delete $::trunk_def
    if {[string match "*clock trunk check passed*" $report]} { return "" }
    if {![string match "*CLOCK TRUNK CHECK FAILED*" $report]} {
        utl::error FLW 973 "the clock trunk check did not run: [string range $report 0 400]"
    }
    return $report
}

# Rounds until the check passes, then a clean-up route once the blockages go. On layout
# r4 of run 035 the clean-up route left ten trunks tapered that no check saw, so the
# rounds start again until the trunks pass after it too.
proc mend_trunks {} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set scale [$block getDbUnitsPerMicron]
    set bloat [expr {round(1.0 * $scale)}]
    set trunk_nets $::trunk_nets
    set total 0
    for {set round 1} {1} {incr round} {
        set report [trunk_report]
        if {$report eq ""} {
            if {![info exists blockages]} break
            foreach blockage $blockages { odb::dbObstruction_destroy $blockage }
            unset blockages
            # A round that left violations beside its blockages is cleaned up once they
            # are gone, with the trunks held.
            hold_trunks $trunk_nets {}
            detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1
            continue
        }
        if {$round > 20} { utl::error FLW 974 "clock trunks still tapered after twenty rounds:\n$report" }
        global_route -start_incremental
        set free {}
        foreach line [split $report \n] {
            if {![string match FAULT:* $line]} continue
            if {![regexp {^FAULT: (\S+) \(\S+\): .* away from its pins, on [^:]+: (.*)$} $line -> name segments]} {
                utl::error FLW 971 "trunk fault that the ECO cannot mend: $line"
            }
            set net [$block findNet $name]
            set stretches [regexp -all -inline {(\S+) \((\S+) (\S+)\) \((\S+) (\S+)\)} $segments]
            foreach {all layer x0 y0 x1 y1} $stretches {
                set box [list [expr {round(min($x0, $x1) * $scale) - $bloat}] [expr {round(min($y0, $y1) * $scale) - $bloat}] \
                              [expr {round(max($x0, $x1) * $scale) + $bloat}] [expr {round(max($y0, $y1) * $scale) + $bloat}]]
                lappend blockages [odb::dbObstruction_create $block [$tech findLayer $layer] {*}$box]
                incr total
            }
            $net setAutoTaper 0
            $net setDoNotTouch 0
            lappend free $name
            odb::dbWire_destroy [$net getWire]
            utl::info FLW 972 "round $round: clock trunk $name routed again away from [expr {[llength $stretches] / 6}] tapered stretch(es)"
        }
        hold_trunks $trunk_nets $free
        global_route -end_incremental
        detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_eco_drc.rpt -verbose 1
    }
    hold_trunks $trunk_nets [lmap net $trunk_nets {$net getName}]
    utl::info FLW 975 "clock trunk check passed after [expr {$round - 1}] round(s), $total stretches blocked on the way"
}
mend_trunks

signoff_parasitics

# LAST HOLD ROUND
# The trunk rounds and the last route move the clock at a few macro pins, and layout r6
# ended 0.005 ns of hold from its repair. While the extracted hold slack is under the
# plan's 0.05 ns, hold is repaired again with the tree held and only the changed nets
# routed again, at most twice.
for {set round 1} {$round <= 2 && [worst_slack -min] < 0.05} {incr round} {
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    foreach inst $tree_cells { $inst setDoNotTouch 1 }
    global_route -start_incremental
    repair_timing -hold -hold_margin 0.07
    foreach inst $tree_cells { $inst setDoNotTouch 0 }
    route_again [changed_nets $masters] $trunk_nets
    hold_trunks $trunk_nets [lmap net $trunk_nets {$net getName}]
    signoff_parasitics
}
# LAST SETUP ROUND
# The hold rounds above add buffers after the setup repair, and on layout r4 one BIST
# path signed off at +0.572 ns, under the 0.75 ns that the repair keeps. Setup is repaired
# once more on the extracted wires, with the tree held.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
foreach inst $tree_cells { $inst setDoNotTouch 1 }
global_route -start_incremental
repair_timing -setup -setup_margin 0.8 -repair_tns 100
foreach inst $tree_cells { $inst setDoNotTouch 0 }
route_again [changed_nets $masters] $trunk_nets
hold_trunks $trunk_nets [lmap net $trunk_nets {$net getName}]
signoff_parasitics

# LAST DESIGN RULE ROUND
# Wires routed again in the rounds above can come out long around crowded places (run
# 034, r2: a buf_1 with 0.44 pF on a net whose load stood 340 um away), and nothing above
# looks at slew and capacitance after the last route. While the extracted wires break a
# slew or capacitance limit, the design rules are repaired and the changed nets routed
# again, at most twice.
for {set round 1} {$round <= 2 && [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {incr round} {
    utl::info FLW 953 "design rule round $round: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    foreach inst $tree_cells { $inst setDoNotTouch 1 }
    global_route -start_incremental
    repair_design_helper
    foreach inst $tree_cells { $inst setDoNotTouch 0 }
    route_again [changed_nets $masters] $trunk_nets
    hold_trunks $trunk_nets [lmap net $trunk_nets {$net getName}]
    signoff_parasitics
}
utl::info FLW 954 "[sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations on the extracted wires"

# The rounds above route only changed nets with the trunks held, and the trunks are
# checked once more, and mended, before the database is written.
if {[trunk_report] ne ""} {
    mend_trunks
    signoff_parasitics
}
write_db $::env(RESULTS_DIR)/5_2_route.odb
