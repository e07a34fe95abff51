# SEQUENCER INPUT CLOCKS
# Sourced by flow/eco.tcl on the extracted wires of the routed layout, before its repair.
#
# A sequencer input has no minimum delay beyond the mean clock arrival, so at the fast
# corner its wire, port buffer and flop alone miss hold by up to 0.16 ns, and the tree's
# repair gave each input a delay cell. Placement estimates of the clock were too far off
# to set an earlier clock before routing (run 024). Here each input register's hold
# without its delay cells is read on the extraction, and a leaf buffer that clocks only
# sequencer input registers is hung one or two levels higher in the tree, or given
# another drive strength, where its registers need the earlier clock and the paths
# onward from them can spare it. The delay cells of every register that then meets the
# aim are removed. An input whose register still falls short keeps its delay cells, and
# the repair that follows mends whatever the moved wires leave short.

# The mean clock arrival as the constraints take it, from the sign-off command's SDC
# helpers, which measure it once the tree is built
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1

# The ECO's hold margin of 0.07 ns and 0.01 ns for the wires that are routed again
set port_hold_aim 0.08
# At the slow corner a port register's clock stays within this of the mean arrival
set port_slow_window 0.35
# The kit's fanout limit, which binds the tree too
set port_tree_fanout 8

# The arrival of core_clk's rising edge at one corner: the early and the late figure for
# data, their middle for a clock pin.
proc scene_arrival {pin scene side} {
    with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        utl::error FLW 980 "no core_clk arrival at [get_full_name $pin] at the $scene corner"
    }
    switch $side {
        early { return $early }
        late { return $late }
        middle { return [expr {($early + $late) / 2}] }
    }
}

proc input_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

# INPUT REGISTERS
# From each sequencer input through buffers and delay cells to the D pin of a flop, with
# the delay cells on the way.
set port_flops {}
foreach bterm [$block getBTerms] {
    if {![string match seq_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set pending [list [list [$bterm getNet] {}]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net delays
        set pending [lrange $pending 1 end]
        foreach iterm [input_sinks $net] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master]} {
                lappend pending [list [[$inst findITerm X] getNet] $delays]
            } elseif {[string match sg13g2_dlygate* $master]} {
                lappend pending [list [[$inst findITerm X] getNet] [concat $delays [list [$inst getName]]]]
            } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                dict set port_flops [$inst getName] $delays
            }
        }
    }
}
if {![dict size $port_flops]} { utl::error FLW 981 "no sequencer input register found" }

# HOLD WITHOUT DELAY CELLS
# The fast corner's hold slack at D, less the early delay of the register's delay cells.
set mean_fast [mean_clock_arrival core_clk fast]
set mean_slow [mean_clock_arrival core_clk slow]
set shortfall {}
set report [open [file join $::env(REPORTS_DIR) 5_2_route_eco_port_clocks.tsv] w]
puts $report [join {register delay_cells hold_fast delay_cells_fast hold_without offset_fast offset_slow} \t]
dict for {name delays} $port_flops {
    set slack [get_property [get_pins $name/D] slack_min]
    set delay 0.0
    foreach cell $delays {
        set delay [expr {$delay + [scene_arrival [get_pins $cell/X] fast early] - [scene_arrival [get_pins $cell/A] fast early]}]
    }
    dict set shortfall $name [expr {$port_hold_aim - ($slack - $delay)}]
    set clock [get_pins $name/CLK]
    puts $report [join [list $name [llength $delays] [format %.4f $slack] [format %.4f $delay] [format %.4f [expr {$slack - $delay}]] \
        [format %.4f [expr {[scene_arrival $clock fast middle] - $mean_fast}]] \
        [format %.4f [expr {[scene_arrival $clock slow middle] - $mean_slow}]]] \t]
}

# LEAF BUFFERS
# A leaf buffer whose every sink is a sequencer input register may be hung on the input
# net of its driver or of that driver's driver, and given another drive strength. A hung
# leaf moves beside the buffer whose input net it joins, so that it drives the longer
# wire to its registers and adds no long wire to the tree above (run 029). Of
# these, the one taken brings the registers' clock at the fast corner ahead by the least
# that covers their largest shortfall. It must leave every functional path onward from
# them the ECO's hold margin, keep their slow-corner clock within the window of the mean, and
# give no net more sinks than the fanout limit. A leaf with no such choice stays as it
# is, and its registers keep their delay cells.
set port_onward_margin 0.07
set port_leaf_masters {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# The slow corner's clock slew at the registers that a leaf may leave: the limit is
# 0.15 ns at the typical corner, where slews are about two thirds of the slow figure
set port_leaf_slew 0.2
proc leaf_delay {leaf scene} {
    expr {[scene_arrival [get_pins $leaf/X] $scene middle] - [scene_arrival [get_pins $leaf/A] $scene middle]}
}
# The least fast-corner hold slack of the functional paths onward from a register. Its
# scan path into the next register of its chain is left out: hold there is repaired with
# a delay cell that costs no budget, since shift paths keep nanoseconds of setup.
proc onward_slack {register} {
    with_output_to_variable text [list report_checks -from [get_pins $register/Q] -path_delay min -scene fast \
        -format end -group_path_count 100 -endpoint_path_count 1 -digits 6]
    set least 1e9
    set ends 0
    foreach line [split $text \n] {
        if {![regexp {^(\S+) \(\S+\)\s+-?[\d.]+\s+-?[\d.]+\s+(-?[\d.]+) \((?:MET|VIOLATED)\)} $line -> pin slack]} continue
        incr ends
        if {[string match */SCD $pin]} continue
        set least [expr {min($least, $slack)}]
    }
    if {!$ends} { utl::error FLW 985 "no hold path read from $register: [string range $text 0 300]" }
    return $least
}

set advanced {}
dict for {name missing} $shortfall {
    if {$missing <= 0} { dict set advanced $name 0.0 }
}
set leaf_nets [lsort -unique [lmap name [dict keys $port_flops] {[[[$block findInst $name] findITerm CLK] getNet] getName}]]
set port_route {}
set port_moved {}
set plan {}
set added {}
set moves {hung 0 resized 0 kept 0}
foreach clock_net_name $leaf_nets {
    set leaf_net [$block findNet $clock_net_name]
    set registers [lmap iterm [input_sinks $leaf_net] {[$iterm getInst] getName}]
    set foreign 0
    foreach name $registers {
        if {![dict exists $port_flops $name]} { set foreign 1 }
    }
    if {$foreign} continue
    set driver [net_driver $leaf_net]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set leaf [$driver getInst]
    set leaf_name [$leaf getName]
    set need [tcl::mathfunc::max {*}[lmap name $registers {dict get $shortfall $name}]]
    if {$need <= 0} continue
    set room [expr {[tcl::mathfunc::min {*}[lmap name $registers {onward_slack $name}]] - $port_onward_margin}]
    set earliest_slow [tcl::mathfunc::min {*}[lmap name $registers {scene_arrival [get_pins $name/CLK] slow middle}]]
    set floor [expr {$earliest_slow - ($mean_slow - $port_slow_window)}]

    # The leaf's own delay with each drive strength, on the wires as routed
    set original [$leaf getMaster]
    set delays {}
    foreach master $port_leaf_masters {
        $leaf swapMaster [[ord::get_db] findMaster $master]
        set slew [tcl::mathfunc::max {*}[lmap name $registers {get_property [get_pins $name/CLK] slew_max}]]
        if {$master ne [$original getName] && $slew > $port_leaf_slew} continue
        dict set delays $master [list [leaf_delay $leaf_name fast] [leaf_delay $leaf_name slow]]
    }
    $leaf swapMaster $original
    lassign [dict get $delays [$original getName]] own_fast own_slow

    # The nets it may hang on, with how far ahead of its present input each one is
    set sources [list [list 0 [[$leaf findITerm A] getNet] 0.0 0.0 NULL]]
    set leaf_input [get_pins $leaf_name/A]
    set source [[$leaf findITerm A] getNet]
    for {set level 1} {$level <= 2} {incr level} {
        set upper [net_driver $source]
        if {$upper eq "NULL" || ![string match sg13g2_buf_* [[[$upper getInst] getMaster] getName]]} break
        set upper_input [get_pins [[$upper getInst] getName]/A]
        set source [[[$upper getInst] findITerm A] getNet]
        lappend sources [list $level $source \
            [expr {[scene_arrival $leaf_input fast middle] - [scene_arrival $upper_input fast middle]}] \
            [expr {[scene_arrival $leaf_input slow middle] - [scene_arrival $upper_input slow middle]}] [$upper getInst]]
    }
    set best {}
    foreach entry $sources {
        lassign $entry level net ahead_fast ahead_slow upper
        if {$level > 0 && [llength [input_sinks $net]] + ([dict exists $added [$net getName]] ? [dict get $added [$net getName]] : 0) >= $port_tree_fanout} continue
        dict for {master figures} $delays {
            lassign $figures delay_fast delay_slow
            set fast [expr {$ahead_fast + $own_fast - $delay_fast}]
            set slow [expr {$ahead_slow + $own_slow - $delay_slow}]
            if {$fast < $need || $fast > $room || $slow > $floor} continue
            if {![llength $best] || $fast < [lindex $best 0]} { set best [list $fast $level $net $master $upper] }
        }
    }
    if {![llength $best]} {
        foreach entry $sources {
            lassign $entry level net ahead_fast ahead_slow upper
            set options [lmap {master figures} $delays {format "%s %.3f/%.3f" [string range $master 7 end] \
                [expr {$ahead_fast + $own_fast - [lindex $figures 0]}] [expr {$ahead_slow + $own_slow - [lindex $figures 1]}]}]
            utl::info FLW 987 "leaf $leaf_name level $level: [llength [input_sinks $net]] sinks, fast/slow ahead: [join $options {, }]; slow floor [format %.3f $floor]"
        }
        dict incr moves kept
        utl::info FLW 984 "leaf $leaf_name: [llength $registers] input registers short by up to [format %.3f $need] ns, [format %.3f $room] ns of onward room; kept"
        continue
    }
    lassign $best fast level net master upper
    if {$level > 0} { dict incr added [$net getName] }
    lappend plan [list $leaf $leaf_net $registers $need $room {*}$best [scene_arrival [get_pins $leaf_name/X] fast middle]]
}

# Every leaf is planned on the same extracted timing before any is changed.
foreach entry $plan {
    lassign $entry leaf leaf_net registers need room fast level net master upper before
    set leaf_name [$leaf getName]
    if {$level > 0} {
        set old [[$leaf findITerm A] getNet]
        [$leaf findITerm A] connect $net
        lassign [$upper getLocation] x y
        $leaf setLocation [expr {$x + [[$upper getMaster] getWidth]}] $y
        dict unset masters $leaf_name
        dict set port_route [$old getName] $old
        dict set port_route [$net getName] $net
        dict set port_route [$leaf_net getName] $leaf_net
        dict incr moves hung
    }
    if {$master ne [[$leaf getMaster] getName]} {
        $leaf swapMaster [[ord::get_db] findMaster $master]
        dict incr moves resized
    }
    foreach name $registers { dict set advanced $name $fast }
    dict set port_moved $leaf_name [list $fast $before [lindex $registers 0]]
    utl::info FLW 982 "leaf $leaf_name: [llength $registers] input registers short by up to [format %.3f $need] ns, [format %.3f $room] ns of onward room; $level level(s) up as $master, [format %.3f $fast] ns earlier at the fast corner"
}

# DELAY CELLS
# Removed where the register meets the aim without them, with its clock as now hung.
set removed {}
set freed {}
dict for {name delays} $port_flops {
    if {![llength $delays] || ![dict exists $advanced $name]} continue
    if {[dict get $shortfall $name] > [dict get $advanced $name]} continue
    lappend removed {*}$delays
    lappend freed $name
}
set removed [lsort -unique $removed]
set joined {}
foreach name $removed {
    set cell [$block findInst $name]
    lappend joined [[[$cell findITerm A] getNet] getName] [[[$cell findITerm X] getNet] getName]
}
if {[llength $removed]} {
    remove_buffers {*}$removed
}
foreach name $joined {
    set net [$block findNet $name]
    if {$net ne "NULL"} { dict set port_route $name $net }
}
close $report
utl::info FLW 983 "[dict size $port_flops] sequencer input registers on [llength $leaf_nets] leaf nets: [dict get $moves hung] leaves hung higher, [dict get $moves resized] resized, [dict get $moves kept] kept; [llength $removed] delay cells removed from [llength $freed] inputs"

# After routing and extraction: how far each moved leaf's clock came ahead at the fast
# corner against the figure it was chosen by
proc port_clock_report {} {
    foreach {leaf entry} $::port_moved {
        lassign $entry planned before register
        set now [scene_arrival [get_pins $leaf/X] fast middle]
        set hold [get_property [get_pins $register/D] slack_min]
        utl::info FLW 986 "leaf $leaf: [format %.3f [expr {$before - $now}]] ns earlier at the fast corner, planned [format %.3f $planned] ns; hold at $register [format %.3f $hold] ns"
    }
}
