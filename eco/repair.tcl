source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_patched.odb 5_9_release.sdc
source [file join $::env(RESULTS_DIR) 5_9_start.tcl]
source [file join $::env(FLOW_DIR) scan.tcl]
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
    set def [file join $::env(RESULTS_DIR) 5_9_repair_extract.def]
    set spef [file join $::env(RESULTS_DIR) 5_9_repair.spef]
    write_def $def
    set log [file join $::env(LOG_DIR) 5_9_repair_extract.log]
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
# The patch's nets are repaired on the extracted wires. Setup is repaired up to the
# release's worst slack of 0.739 ns, so that the patch's x1 gates on long wires do not
# become the block's worst paths. Every cell of the released layout is held, so repair
# only adds buffers and sizes the patch's own cells, and the released placement stays.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set held_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] || [$inst isDoNotTouch]} continue
    lappend held_cells $inst
}
foreach inst $held_cells { $inst setDoNotTouch 1 }
global_route -start_incremental
repair_design_helper
repair_timing -setup -setup_margin 0.75 -repair_tns 100
repair_timing -hold -hold_margin 0.07
foreach inst $held_cells { $inst setDoNotTouch 0 }

# Unchanged cells are locked while the new and resized ones are legalized, and every
# net of a changed cell is routed again.
proc changed_nets {masters} {
    set changed 0
    set locked {}
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_places $name]} {
            set place [concat [$inst getLocation] [$inst getOrient]]
            if {[dict get $::start_places $name] ne $place} {
                # Repair can shift a released cell by a site; it goes back to its place.
                lassign [dict get $::start_places $name] x y orient
                $inst setOrient $orient
                $inst setLocation $x $y
                utl::warn FLW 989 "released cell $name moved back from $place"
                foreach iterm [$inst getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set nets [$net getName] $net }
                }
            }
        }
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
set rerouted [changed_nets $masters]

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
    detailed_route -output_drc $::env(REPORTS_DIR)/5_9_repair_drc.rpt -verbose 1
}
route_again $rerouted $trunk_nets

# CLOCK TRUNKS
# The router writes default-width wire where it cannot keep the trunk rule beside the
# pins of other nets, even far from the trunk's own pins, and it does so on nets whose
# tapering is turned off. Each such trunk is routed again with its tapered stretches
# blocked on their layer, in rounds, until the trunk check passes. The blockages go
# once the last round is routed.
set trunk_def [file join $::env(RESULTS_DIR) 5_9_repair_trunks.def]
set scale [$block getDbUnitsPerMicron]
set bloat [expr {round(1.0 * $scale)}]
set blockages {}
for {set round 1} {1} {incr round} {
    write_def $trunk_def
    catch {exec python3 [file join $::env(FLOW_DIR) .. checks clock_trunks.py] $trunk_def $::env(TECH_LEF)} report
    file delete $trunk_def
    if {[string match "*clock trunk check passed*" $report]} break
    if {![string match "*CLOCK TRUNK CHECK FAILED*" $report]} {
        utl::error FLW 973 "the clock trunk check did not run: [string range $report 0 400]"
    }
    if {$round > 12} { utl::error FLW 974 "clock trunks still tapered after twelve rounds:\n$report" }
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
        }
        $net setAutoTaper 0
        $net setDoNotTouch 0
        lappend free $name
        odb::dbWire_destroy [$net getWire]
        utl::info FLW 972 "round $round: clock trunk $name routed again away from [expr {[llength $stretches] / 6}] tapered stretch(es)"
    }
    hold_trunks $trunk_nets $free
    global_route -end_incremental
    detailed_route -output_drc $::env(REPORTS_DIR)/5_9_repair_drc.rpt -verbose 1
}
foreach blockage $blockages { odb::dbObstruction_destroy $blockage }

# A round that left violations beside its blockages is cleaned up once they are gone,
# with the trunks still held.
detailed_route -output_drc $::env(REPORTS_DIR)/5_9_repair_drc.rpt -verbose 1
hold_trunks $trunk_nets [lmap net $trunk_nets {$net getName}]
utl::info FLW 975 "clock trunk check passed after [expr {$round - 1}] round(s) of rerouting, [llength $blockages] blockages removed"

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
    foreach inst $held_cells { $inst setDoNotTouch 1 }
    global_route -start_incremental
    repair_timing -hold -hold_margin 0.07
    foreach inst $held_cells { $inst setDoNotTouch 0 }
    route_again [changed_nets $masters] $trunk_nets
    hold_trunks $trunk_nets [lmap net $trunk_nets {$net getName}]
    signoff_parasitics
}
# ANTENNAS
# Rerouted long nets can break the antenna rule again: diodes and a new route, in
# rounds, until the check is clean.
for {set round 1} {[check_antennas] > 0} {incr round} {
    if {$round > 3} { utl::error FLW 987 "antenna violations left after three rounds of repair" }
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_antennas
    route_again [changed_nets $masters] $trunk_nets
    hold_trunks $trunk_nets [lmap net $trunk_nets {$net getName}]
}

# FILLERS
# The released fillers come back in their places wherever the patch left the sites
# free, and the rest of each gap gets new ones.
set taken {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set place [concat [$inst getLocation] [$inst getOrient]]
    if {[dict exists $start_places $name]} {
        if {[dict get $start_places $name] eq $place} continue
        utl::error FLW 990 "released cell $name moved from [dict get $start_places $name] to $place"
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set restored 0
foreach filler $fillers {
    lassign $filler name master x y orient
    set width [[[ord::get_db] findMaster $master] getWidth]
    set clash 0
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            if {$x < [lindex $span 1] && $x + $width > [lindex $span 0]} { set clash 1; break }
        }
    }
    if {$clash} continue
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
}
filler_placement -prefix ECO_FILLER_ $::env(FILL_CELLS)
utl::info FLW 988 "fillers: $restored of [llength $fillers] released ones back in place"
check_placement -verbose

write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
