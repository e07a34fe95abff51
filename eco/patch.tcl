source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_9_release.odb 5_9_release.sdc
source [file join $::env(FLOW_DIR) scan.tcl]
source $::env(ECO_PATCH)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]
set report [open [file join $::env(REPORTS_DIR) eco_patch.txt] w]

# START STATE
# Every start cell's master, place and status, and the filler cells, which leave the
# sites free while the patch and its repair are placed and come back at the end.
set start_masters {}
set start_places {}
foreach inst [$block getInsts] {
    dict set start_masters [$inst getName] [[$inst getMaster] getName]
    dict set start_places [$inst getName] [concat [$inst getLocation] [$inst getOrient]]
}
set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} continue
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set stream [open [file join $::env(RESULTS_DIR) 5_9_start.tcl] w]
puts $stream "set start_places {$start_places}"
puts $stream "set fillers {$fillers}"
close $stream
remove_fillers
global_route -start_incremental

# NETS OF THE PATCH
# A source is a released pin or port, a cell of the patch, or a constant.
set made_nets {}
proc port_source {name} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        return [[[lindex $loads 0] getInst] findITerm X] getNet]
    }
    return $net
}
proc source_net {source} {
    lassign $source kind name
    set block [ord::get_db_block]
    switch $kind {
        pin {
            set split [string last / $name]
            set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
            if {$inst eq "NULL"} { utl::error FLW 980 "released cell of $name not found" }
            set net [[$inst findITerm [string range $name [expr {$split + 1}] end]] getNet]
            if {$net eq "NULL"} { utl::error FLW 981 "released pin $name has no net" }
            return $net
        }
        port { return [port_source $name] }
        new_pin {
            set cell [string range $name 0 [expr {[string last / $name] - 1}]]
            return [dict get $::made_nets $cell]
        }
        constant {
            set master [expr {$name ? "sg13g2_tiehi" : "sg13g2_tielo"}]
            set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_tie_[incr ::eco_ties]"]
            set net [odb::dbNet_create $block "eco_tie_net_$::eco_ties"]
            [$tie findITerm [expr {$name ? "L_HI" : "L_LO"}]] connect $net
            lappend ::patch_insts $tie
            return $net
        }
    }
    utl::error FLW 982 "unknown source $source"
}

# CELLS OF THE PATCH
# Copied cells get new names, since the resynthesized netlist reuses released ones. A new
# register keeps its name and becomes a scan flop, as every flop of its clock is.
set patch_insts {}
set eco_ties 0
set number 0
foreach cell $eco_cells {
    lassign $cell name master output inputs
    if {[dict exists $::scan_twins $master]} {
        set inst [odb::dbInst_create $block [$db findMaster [dict get $::scan_twins $master]] $name]
        set net_name "[string range $name 0 [expr {[string first \$ $name] - 1}]]"
    } else {
        set inst [odb::dbInst_create $block [$db findMaster $master] "eco_cell_[incr number]"]
        set net_name "eco_net_$number"
    }
    set net [odb::dbNet_create $block $net_name]
    [$inst findITerm $output] connect $net
    dict set made_nets $name $net
    lappend patch_insts $inst
}
foreach cell $eco_cells {
    lassign $cell name master output inputs
    set inst [[dict get $made_nets $name] getITerms]
    set inst [[lindex [lmap iterm $inst { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0] getInst]
    foreach {pin source} $inputs {
        if {[lindex $source 0] eq "like"} continue
        [$inst findITerm $pin] connect [source_net $source]
    }
}

# RELEASED DEAD CELLS
# Gates and buffers of the released layout whose outputs drive nothing. Unread macro
# outputs are left alone.
proc has_load {net} {
    if {[llength [$net getBTerms]]} { return 1 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}
set released_dead {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [has_load $net]} continue
    set driver [net_driver $net]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {$inst in $patch_insts || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} continue
    lappend released_dead [$net getName]
    puts $report "drives nothing in the released layout: [$inst getName]"
}

# REWIRED PINS
set old_nets {}
foreach point $eco_rewired {
    lassign $point cell pin source
    set iterm [[$block findInst $cell] findITerm $pin]
    set old [$iterm getNet]
    set new [source_net $source]
    if {$old eq $new} continue
    $iterm disconnect
    $iterm connect $new
    lappend old_nets [$old getName]
    puts $report "rewired $cell/$pin from [$old getName] to [$new getName]"
}

# DEAD CELLS
# Gates that fed only the replaced logic are removed, with the antenna diodes on their
# nets, back to the first net that still has a load. So are released gates that
# already drove nothing.
set old_nets [concat $old_nets $released_dead]
set removed {}
set kept_nets {}
while {[llength $old_nets]} {
    set net [$block findNet [lindex $old_nets 0]]
    set old_nets [lrange $old_nets 1 end]
    if {$net eq "NULL"} continue
    if {[has_load $net]} {
        dict set kept_nets [$net getName] 1
        continue
    }
    set driver [net_driver $net]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_antenna* [[$inst getMaster] getName]]} {
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
    }
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        if {[$inst isDoNotTouch] || [$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]} {
            utl::error FLW 983 "[$inst getName] has lost its loads and cannot be removed"
        }
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] ni {POWER GROUND}} {
                lappend old_nets [$input getName]
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    puts $report "removed net [$net getName]"
    odb::dbNet_destroy $net
}
puts $report "removed cells: [llength $removed]"
foreach name $removed { puts $report "removed $name" }

# PLACEMENT
# Each new cell starts at the centre of the released cells it connects to, over nets of
# fewer than 30 pins, and is then legalized with every other cell locked.
proc centre {inst placed} {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
        if {[llength [$net getITerms]] >= 30} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![dict exists $placed [$neighbour getName]]} continue
            lassign [dict get $placed [$neighbour getName]] x y
            lappend xs $x
            lappend ys $y
        }
    }
    if {![llength $xs]} { return {} }
    return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                 [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set box [$inst getBBox]
    dict set placed [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set waiting $patch_insts
for {set pass 0} {$pass < 8 && [llength $waiting]} {incr pass} {
    set later {}
    foreach inst $waiting {
        set spot [centre $inst $placed]
        if {![llength $spot]} { lappend later $inst; continue }
        dict set placed [$inst getName] $spot
    }
    set waiting $later
}
if {[llength $waiting]} { utl::error FLW 984 "no place found for [llength $waiting] new cells" }
foreach inst $patch_insts {
    lassign [dict get $placed [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
proc legalize {movable} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $movable} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
}
legalize $patch_insts

# NEW REGISTERS
# A new register takes clock, reset and scan enable from the nearest released register
# of its clock and reset whose nets have room under the fanout limit of 8, and joins
# that register's scan chain right after it.
proc distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
proc sink_count {net} { llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }] }
set scan_joins {}
foreach {name candidates} $eco_siblings {
    set inst [$block findInst $name]
    set ranked [lsort -integer -index 0 [lmap other $candidates {
        list [distance $inst [$block findInst $other]] $other
    }]]
    foreach pin {CLK RESET_B SCE} {
        set chosen ""
        foreach pair $ranked {
            set net [[[$block findInst [lindex $pair 1]] findITerm $pin] getNet]
            if {[sink_count $net] < 8} { set chosen $net; break }
        }
        if {$chosen eq ""} { utl::error FLW 985 "no $pin net with room for $name" }
        [$inst findITerm $pin] connect $chosen
        puts $report "$name $pin on [$chosen getName]"
    }
    set before [$block findInst [lindex $ranked 0 1]]
    set chain_net [[$before findITerm Q] getNet]
    set after ""
    foreach iterm [$chain_net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SCD"} { set after $iterm }
    }
    if {$after eq ""} {
        # The next flop's scan input can hang behind hold buffers on the chain net.
        foreach iterm [$chain_net getITerms] {
            set load [$iterm getInst]
            if {![regexp {^sg13g2_(dlygate|buf_)} [[$load getMaster] getName]]} continue
            foreach next [[[$load findITerm X] getNet] getITerms] {
                if {[[$next getMTerm] getName] eq "SCD"} { set after $next; set chain_net [$next getNet] }
            }
        }
    }
    if {$after eq ""} { utl::error FLW 986 "no scan successor found after [$before getName]" }
    [$inst findITerm SCD] connect $chain_net
    $after disconnect
    $after connect [[$inst findITerm Q] getNet]
    puts $report "$name joins the scan chain after [$before getName], before [[$after getInst] getName]"
}

# ROUTING OF THE PATCH
proc touched_nets {insts} {
    set nets {}
    foreach inst $insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            dict set nets [$net getName] $net
        }
    }
    return $nets
}
set rerouted [touched_nets $patch_insts]
foreach point $eco_rewired {
    lassign $point cell pin source
    set net [[[$block findInst $cell] findITerm $pin] getNet]
    dict set rerouted [$net getName] $net
}
foreach name [dict keys $kept_nets] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set rerouted $name $net }
}
foreach {name candidates} $eco_siblings {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} { dict set rerouted [$net getName] $net }
    }
}
puts $report "patch: [llength $patch_insts] cells added, [llength $removed] removed, [dict size $rerouted] nets to route"
flush $report
foreach net [dict values $rerouted] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_patch_drc.rpt -verbose 1
write_db $::env(RESULTS_DIR)/5_9_patched.odb
