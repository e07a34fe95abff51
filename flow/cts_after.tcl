source [file join $::env(FLOW_DIR) scan.tcl]
source [file join $::env(FLOW_DIR) spare_group.tcl]
source [file join $::env(FLOW_DIR) dead_cells.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# STORE COLUMN CROSSINGS
# The macros block every layer that runs north-south, so a tree net with pins on both
# sides of a macro is routed round an end of the column, and the router often takes
# the far end. The placement estimate draws the net straight across the macro, so the
# tree is balanced on a wire that does not exist. Each load across a macro is hung on a
# tree net of its own side whose driver switches at about the same time. Where there is
# none, the driver moves beside the macros, where estimate and route take the same way.
set ::macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc across_macro {first second} {
    lassign $first x0 y0
    lassign $second x1 y1
    foreach box $::macro_boxes {
        lassign $box left bottom right top
        if {$left <= min($x0, $x1) && max($x0, $x1) <= $right && min($y0, $y1) < $bottom && $top < max($y0, $y1)} {
            return $box
        }
    }
    return {}
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The clock gate or port above a tree net, through buffers and inverters.
proc branch_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} { return [$inst getName] }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

# Whether a tree cell lies above another
proc feeds {upper lower} {
    set net [[$lower findITerm A] getNet]
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} { return 0 }
        set inst [$driver getInst]
        if {$inst eq $upper} { return 1 }
        set master [[$inst getMaster] getName]
        if {![dict exists $::pass_pins $master]} { return 0 }
        set net [[$inst findITerm [lindex [dict get $::pass_pins $master] 0]] getNet]
    }
    return 0
}

proc tree_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![dict exists $::pass_pins [[[$driver getInst] getMaster] getName]]} continue
        lappend nets $net
    }
    return $nets
}

proc crossings {} {
    set found {}
    foreach net [tree_nets] {
        set driver [[net_driver $net] getInst]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[llength [across_macro [center $driver] [center [$iterm getInst]]]]} { lappend found [list $net $iterm] }
        }
    }
    return $found
}

proc load_pin {iterm} {
    get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc mean_load_arrival {net} {
    set times {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend times [get_property [load_pin $iterm] arrival_max_rise] }
    }
    expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

# Hangs a tree cell's input on the source of its own side and branch that brings the
# probed arrival nearest the aim. The sources nearest in time are tried, and each try
# is timed. Returns the miss and the net, the cell's own net among them where allowed.
proc rehang {iterm aim probe keep} {
    set load [$iterm getInst]
    set current [$iterm getNet]
    set root [branch_root $current]
    estimate_parasitics -placement
    set wanted [expr {$aim - ([{*}$probe] - [get_property [load_pin $iterm] arrival_max_rise])}]
    lassign [center $load] x y
    set ranked {}
    foreach source $::sources {
        lassign $source net inst arrival other_root cell_x cell_y
        if {$net eq $current || $inst eq $load || $other_root ne $root || [llength [$net getITerms]] > 8} continue
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$distance > $::reach || [llength [across_macro [list $cell_x $cell_y] [list $x $y]]]} continue
        if {[dict exists $::pass_pins [[$load getMaster] getName]] && [feeds $load $inst]} continue
        lappend ranked [list [expr {abs($arrival - $wanted) + 0.2 * $distance / $::wire_step}] $net]
    }
    set best [expr {$keep ? [list [expr {abs([{*}$probe] - $aim)}] $current] : {}}]
    # Clock gates are held against repair, not against a new place in the tree.
    set held [$load isDoNotTouch]
    $load setDoNotTouch 0
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 3] {
        $iterm connect [lindex $entry 1]
        estimate_parasitics -placement
        set miss [expr {abs([{*}$probe] - $aim)}]
        if {$best eq {} || $miss < [lindex $best 0]} { set best [list $miss [lindex $entry 1]] }
    }
    if {$best eq {} || (!$keep && [lindex $best 0] > 0.1)} { set best [list 0 $current] }
    $iterm connect [lindex $best 1]
    $load setDoNotTouch $held
    expr {[lindex $best 1] eq $current ? {} : $best}
}

estimate_parasitics -placement
set ::reach [expr {600 * $dbu}]
set ::wire_step [expr {500.0 * $dbu}]
set ::sources {}
foreach net [tree_nets] {
    set inst [[net_driver $net] getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    lassign [center $inst] x y
    lappend ::sources [list $net $inst [get_property [get_pins [$inst getName]/X] arrival_max_rise] [branch_root $net] $x $y]
}

# The aim of every load is the arrival that the tree builder planned for it.
set rehung 0
foreach crossing [crossings] {
    lassign $crossing net iterm
    set aim [get_property [load_pin $iterm] arrival_max_rise]
    if {[llength [rehang $iterm $aim [list get_property [load_pin $iterm] arrival_max_rise] 0]]} { incr rehung }
}

# A driver still left with loads across a macro goes to the nearer side of it, level
# with its own place, so that each load is reached from its row's open end. Its input
# is then hung where its loads get back their planned arrival.
set spans {}
foreach crossing [crossings] {
    lassign $crossing net iterm
    set driver [[net_driver $net] getInst]
    lassign [across_macro [center $driver] [center [$iterm getInst]]] box_left box_bottom box_right
    if {[dict exists $spans $net]} {
        lassign [dict get $spans $net] left right
        set box_left [expr {min($left, $box_left)}]
        set box_right [expr {max($right, $box_right)}]
    }
    dict set spans $net [list $box_left $box_right]
}
set moved 0
set core [$block getCoreArea]
dict for {net span} $spans {
    lassign $span left right
    set driver [[net_driver $net] getInst]
    set width [[$driver getMaster] getWidth]
    set sides {}
    if {$left - 4 * $width > [$core xMin]} { lappend sides [expr {$left - 2 * $width}] }
    if {$right + 4 * $width < [$core xMax]} { lappend sides [expr {$right + 2 * $width}] }
    set input [$driver findITerm [lindex [dict get $::pass_pins [[$driver getMaster] getName]] 0]]
    set best {}
    foreach side $sides {
        set length 0
        foreach other [concat [$net getITerms] [[$input getNet] getITerms]] {
            if {[$other getInst] eq $driver} continue
            lassign [center [$other getInst]] other_x
            set length [expr {$length + abs($other_x - $side)}]
        }
        if {$best eq {} || $length < [lindex $best 0]} { set best [list $length $side] }
    }
    if {$best eq {}} continue
    estimate_parasitics -placement
    set aim [mean_load_arrival $net]
    set held [$driver isDoNotTouch]
    $driver setDoNotTouch 0
    $driver setLocation [expr {[lindex $best 1] - $width / 2}] [lindex [$driver getLocation] 1]
    $driver setDoNotTouch $held
    rehang $input $aim [list mean_load_arrival $net] 1
    incr moved
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 968 "tree nets across macros: $rehung loads hung on a source of their own side, $moved drivers moved beside the macros, [llength [crossings]] crossings left"

# FAR CLOCK GATES
# A clock gate far from the tree cell that drives it loads that cell's other branches with
# its wire, which the trunk rule makes heavier than the estimate here. On the first layout
# of this flow (run 035, r2) clknet_leaf_0_core_clk took a gate 1.2 mm away and 0.51 pF,
# and 36 flops behind its near branch came 0.30 to 0.35 ns after the mean. Such a gate
# is fed from a buffer of its own beside the driver.
set far [expr {500 * $dbu}]
set side_master [$db findMaster sg13g2_buf_16]
set isolated {}
foreach net [tree_nets] {
    set driver [[net_driver $net] getInst]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] < 2} continue
    lassign [center $driver] x y
    foreach iterm $loads {
        set load [$iterm getInst]
        if {![string match sg13g2_*lgcp_* [[$load getMaster] getName]]} continue
        lassign [center $load] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) <= $far} continue
        set count [llength $isolated]
        set pin [load_pin $iterm]
        set aim [get_property $pin arrival_max_rise]
        set buffer [odb::dbInst_create $block $side_master "clock_side_buf_$count"]
        set side [odb::dbNet_create $block "clock_side_$count"]
        $side setSigType CLOCK
        [$buffer findITerm X] connect $side
        [$buffer findITerm A] connect $net
        set held [$load isDoNotTouch]
        $load setDoNotTouch 0
        $iterm connect $side
        $load setDoNotTouch $held
        set box [$driver getBBox]
        $buffer setLocation [$box xMax] [$box yMin]
        $buffer setPlacementStatus PLACED
        # The buffer's delay would make the gate's registers late, so its input takes the
        # source that brings the gate back to its planned arrival.
        rehang [$buffer findITerm A] $aim [list get_property $pin arrival_max_rise] 1
        lappend isolated "[$load getName] ([format %.0f [expr {(abs($load_x - $x) + abs($load_y - $y)) / double($dbu)}]] um from [$driver getName])"
    }
}
detailed_placement
utl::info FLW 959 "[llength $isolated] far clock gates fed from a buffer of their own: [join $isolated {, }]"

# EARLY MACRO CLOCKS
# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the tree
# cell whose output comes nearest 0.6 ns (and the new buffer's own delay) ahead of the
# flops' mean arrival at the slow corner. That buys the 5.3 ns read path its margin and
# covers most of the macros' input hold.
set lead 0.6
set buffer_delay 0.22
set reach [expr {1600 * $dbu}]
set buffer_master [$db findMaster sg13g2_buf_8]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
estimate_parasitics -placement
set target [expr {[mean_clock_arrival core_clk slow] - $lead - $buffer_delay}]

# The clock port at the root of a buffer, through buffers and inverters.
proc tree_root {inst} {
    set net [[$inst findITerm A] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq "NULL"} break
        set master [[[$driver getInst] getMaster] getName]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

set candidates {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [tree_root $inst] ne "core_clk"} continue
    if {[llength [$output getITerms]] > 8} continue
    set arrival [get_property [get_pins [$inst getName]/X] arrival_max_rise]
    lassign [$inst getLocation] x y
    lappend candidates [list $inst $output $arrival $x $y]
}

set pins_of {}
foreach entry $::macro_clocks {
    lassign $entry iterm name
    dict lappend pins_of [[$iterm getInst] getName] $iterm
}
# Each tree net feeds one macro buffer at most, and a macro branch may move the arrival
# at its source net's other sinks by 20 ps at most. A source farther than 150 um from the
# macro feeds the branch through a buffer of its own beside the source cell, so that no
# trunk stage drives a branch across the die (run 030: two buf_4 stages, each with 0.15 pF
# of macro branch, made 89 flops late). Sources are tried in order of their estimated
# arrival, and each try is timed, until the macro's clock lands within 0.1 ns of the aim.
# A later macro can slow an earlier one's source through a shared branch, so macros that
# end off the aim are tried again.
set aim [expr {$target + $buffer_delay}]
set used {}
set max_shift 0.02
set near [expr {150 * $dbu}]
set branch_master [$db findMaster sg13g2_buf_8]

# The placement estimate prices a branch's wire as a plain net, while it is routed on the
# trunk rule. On the first layout of this flow (run 035, r2), a macro fed through a branch
# buffer came out 0.05 to 0.16 ns earlier against the flops' mean after routing and
# extraction than here, so such a macro aims 0.1 ns later.
set ::aim_offset {direct 0 branch 0.1}

proc macro_miss {buffer branch pin} {
    upvar aim aim
    set through [expr {[[net_driver [[$buffer findITerm A] getNet]] getInst] eq $branch}]
    expr {abs([get_property $pin arrival_max_rise] - $aim - [dict get $::aim_offset [expr {$through ? "branch" : "direct"}]])}
}

proc sink_arrivals {net skip} {
    set times {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [$iterm getInst] in $skip} continue
        dict set times [$iterm getInst] [get_property [load_pin $iterm] arrival_max_rise]
    }
    return $times
}

proc largest_shift {before net skip} {
    set shift 0
    dict for {inst time} [sink_arrivals $net $skip] {
        if {[dict exists $before $inst]} { set shift [expr {max($shift, $time - [dict get $before $inst])}] }
    }
    return $shift
}

# Hangs the macro buffer on a source, directly or through its branch buffer. Returns
# the cells that the source net then drives for the macro.
proc hang_on {buffer branch source} {
    upvar near near
    set driver [[net_driver $source] getInst]
    lassign [center $driver] driver_x driver_y
    lassign [center $buffer] x y
    if {abs($driver_x - $x) + abs($driver_y - $y) <= $near} {
        [$buffer findITerm A] connect $source
        [$branch findITerm A] disconnect
        return [list $buffer]
    }
    set box [$driver getBBox]
    $branch setLocation [$box xMax] [$box yMin]
    [$branch findITerm A] connect $source
    [$buffer findITerm A] connect [[$branch findITerm X] getNet]
    return [list $branch]
}

proc hang_macro {buffer branch pin ranked} {
    upvar used used aim aim max_shift max_shift near near
    set current [[$buffer findITerm A] getNet]
    set current_source [expr {$current ne "NULL" && [[net_driver $current] getInst] eq $branch ? [[$branch findITerm A] getNet] : $current}]
    [$buffer findITerm A] disconnect
    [$branch findITerm A] disconnect
    estimate_parasitics -placement
    set best {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 19] {
        set source [lindex $entry 1]
        if {[$source getName] in $used && $source ne $current_source} continue
        if {[llength [$source getITerms]] > 8} continue
        set before [sink_arrivals $source {}]
        set loads [hang_on $buffer $branch $source]
        estimate_parasitics -placement
        set shift [largest_shift $before $source $loads]
        set miss [macro_miss $buffer $branch $pin]
        [$buffer findITerm A] disconnect
        [$branch findITerm A] disconnect
        if {$shift > $max_shift} continue
        if {$best eq {} || $miss < [lindex $best 1]} { set best [list $source $miss $shift] }
        if {$miss < 0.05} break
    }
    if {$best eq {}} { utl::error FLW 969 "no clock tree source for [$buffer getName] within 20 ps of shift" }
    hang_on $buffer $branch [lindex $best 0]
    if {$current_source ne "NULL"} { set used [lsearch -all -inline -not -exact $used [$current_source getName]] }
    lappend used [[lindex $best 0] getName]
    return $best
}

set hung {}
set count 0
dict for {macro iterms} $pins_of {
    set box [[lindex $iterms 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate inst net arrival cell_x cell_y
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$distance > $reach || [llength [across_macro [list $cell_x $cell_y] [list $x $y]]]} continue
        # A far source costs wire delay, counted as 0.2 ns for 500 um, and the delay of
        # the branch buffer in front of it.
        set expected [expr {$arrival + 0.2 * $distance / (500.0 * $dbu) + ($distance > $near ? $buffer_delay : 0)}]
        lappend ranked [list [expr {abs($expected - $target)}] $net]
    }
    if {![llength $ranked]} { utl::error FLW 961 "no clock tree cell within reach of $macro" }

    # The buffer stands in the channel just off the macro's pin edge.
    set macro_box [[$block findInst $macro] getBBox]
    set step [expr {5 * $dbu}]
    set y [expr {abs($y - [$macro_box yMin]) < abs($y - [$macro_box yMax]) ? [$macro_box yMin] - $step - [$buffer_master getHeight] : [$macro_box yMax] + $step}]
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buf_$count"]
    set net [odb::dbNet_create $block "macro_clock_$count"]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $iterms { $iterm connect $net }
    $buffer setLocation [expr {$x - [$buffer_master getWidth] / 2}] $y
    $buffer setPlacementStatus PLACED
    set branch [odb::dbInst_create $block $branch_master "macro_branch_buf_$count"]
    set branch_net [odb::dbNet_create $block "macro_branch_$count"]
    $branch_net setSigType CLOCK
    [$branch findITerm X] connect $branch_net
    $branch setLocation [expr {$x - [$branch_master getWidth] / 2}] $y
    $branch setPlacementStatus PLACED
    set pin [get_pins $macro/[[[lindex $iterms 0] getMTerm] getName]]
    hang_macro $buffer $branch $pin $ranked
    lappend hung [list $macro $buffer $branch $pin $ranked]
    incr count
}

estimate_parasitics -placement
foreach entry $hung {
    lassign $entry macro buffer branch pin ranked
    if {[macro_miss $buffer $branch $pin] > 0.05} { hang_macro $buffer $branch $pin $ranked }
}

# Branch buffers left without a load go, and the log gives each branch with its source
# and the largest move that it made at the source's other sinks.
estimate_parasitics -placement
foreach entry $hung {
    lassign $entry macro buffer branch pin ranked
    set input [[$buffer findITerm A] getNet]
    set through [expr {[[net_driver $input] getInst] eq $branch}]
    set source [expr {$through ? [[$branch findITerm A] getNet] : $input}]
    set loads [expr {$through ? [list $branch] : [list $buffer]}]
    [[lindex $loads 0] findITerm A] disconnect
    estimate_parasitics -placement
    set before [sink_arrivals $source {}]
    [[lindex $loads 0] findITerm A] connect $source
    estimate_parasitics -placement
    set shift [largest_shift $before $source $loads]
    lassign [center [[net_driver $source] getInst]] source_x source_y
    lassign [center $buffer] x y
    set distance [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]
    utl::info FLW 962 "$macro: clock from [$source getName] ([format %.0f $distance] um, [expr {$through ? "through [$branch getName]" : "direct"}]), [format %.2f [get_property $pin arrival_max_rise]] ns for an aim of [format %.2f [expr {$aim + [dict get $::aim_offset [expr {$through ? "branch" : "direct"}]]}]] ns, [format %.1f [expr {1000 * $shift}]] ps at the source's other sinks"
    if {!$through} {
        set branch_net [[$branch findITerm X] getNet]
        odb::dbInst_destroy $branch
        odb::dbNet_destroy $branch_net
    }
}
global_connect
detailed_placement

# EARLY PORT CLOCKS
# The sequencer's inputs have no minimum delay beyond the mean clock arrival, so each
# input register whose clock comes later than the mean at the fast corner took a hold
# delay cell out of its 65% budget. A leaf buffer whose flops are mostly sequencer input
# registers is therefore hung on a tree net, or given more drive, until its clock comes
# 0.06 ns ahead of the mean at the fast corner. Wire counts for more there than at the
# slow corner, so a far source is judged at both, and the slow corner keeps the leaf
# within 0.14 ns of its own mean, inside the 2% that port registers may differ.
set port_lead 0.06
set port_window 0.14
proc corner_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} {
        utl::error FLW 966 "no core_clk arrival at [get_full_name $pin] at the $corner corner"
    }
    return [expr {($early + $late) / 2}]
}

set port_flops {}
foreach bterm [$block getBTerms] {
    if {![string match seq_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set pending [list [$bterm getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sg13g2_buf_* [$master getName]]} {
                lappend pending [[[$iterm getInst] findITerm X] getNet]
            } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                dict set port_flops [[$iterm getInst] getName] 1
            }
        }
    }
}

set early_leaves {}
foreach leaf_net [lsort -unique [lmap name [dict keys $port_flops] {[[$block findInst $name] findITerm CLK] getNet}]] {
    set sinks 0
    set ports 0
    foreach iterm [$leaf_net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr sinks
        if {[dict exists $port_flops [[$iterm getInst] getName]]} { incr ports }
    }
    set driver [net_driver $leaf_net]
    if {$driver eq "NULL" || 2 * $ports < $sinks} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    lappend early_leaves [$driver getInst]
}

estimate_parasitics -placement
set ::fast_aim [expr {[mean_clock_arrival core_clk fast] - $port_lead}]
set ::slow_floor [expr {[mean_clock_arrival core_clk slow] - $port_window}]

# How far a leaf's clock is from the aim; a leaf too early at the slow corner is out.
proc leaf_miss {output} {
    if {[corner_arrival $output slow] < $::slow_floor} { return 1e9 }
    return [expr {abs([corner_arrival $output fast] - $::fast_aim)}]
}

set moved 0
foreach leaf $early_leaves {
    set output [get_pins [$leaf getName]/X]
    set leaf_delay [expr {[corner_arrival $output fast] - [corner_arrival [get_pins [$leaf getName]/A] fast]}]
    set source_aim [expr {$::fast_aim - $leaf_delay}]
    lassign [$leaf getLocation] x y
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate inst net arrival cell_x cell_y
        if {$inst eq $leaf || [llength [$net getITerms]] > 8} continue
        set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
        if {$distance > 300 * $dbu} continue
        set arrival [corner_arrival [get_pins [$inst getName]/X] fast]
        lappend ranked [list [expr {abs($arrival - $source_aim) + 0.1 * $distance / (500.0 * $dbu)}] $net]
    }
    set current [[$leaf findITerm A] getNet]
    set tries [lmap entry [lrange [lsort -real -index 0 $ranked] 0 5] {lindex $entry 1}]
    set ancestor $current
    for {set level 0} {$level < 3} {incr level} {
        set driver [net_driver $ancestor]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} break
        set ancestor [[[$driver getInst] findITerm A] getNet]
        if {[llength [$ancestor getITerms]] <= 8} { lappend tries $ancestor }
    }
    set best [list [leaf_miss $output] $current]
    foreach source [lsort -unique $tries] {
        [$leaf findITerm A] connect $source
        estimate_parasitics -placement
        set miss [leaf_miss $output]
        if {$miss < [lindex $best 0]} { set best [list $miss $source] }
    }
    [$leaf findITerm A] connect [lindex $best 1]
    if {[lindex $best 1] ne $current} { incr moved }

    # A leaf that is still late gets a stronger buffer.
    foreach master {sg13g2_buf_8 sg13g2_buf_16} {
        estimate_parasitics -placement
        if {[corner_arrival $output fast] < $::fast_aim + 0.02} break
        set previous [$leaf getMaster]
        if {[$previous getName] eq $master} continue
        set miss [leaf_miss $output]
        $leaf swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        if {[leaf_miss $output] > $miss} { $leaf swapMaster $previous }
    }
}
estimate_parasitics -placement
set offsets [lmap name [dict keys $port_flops] {expr {[corner_arrival [get_pins $name/CLK] fast] - $::fast_aim - $port_lead}}]
set late 0
foreach offset $offsets { if {$offset > 0} { incr late } }
utl::info FLW 965 "[dict size $port_flops] sequencer input registers, $moved of their [llength $early_leaves] leaf buffers moved; fast-corner clock [format %+.3f [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]] ns from the mean on average, $late registers after it"
detailed_placement

# CLOCK ROOTS
# Each clock port drives one buf_8 at the core's edge in front of its pin, so the view's
# lumped load at the pin is that cell and a short wire. The tree builder's own root,
# near the middle of its sinks, hangs on it by a trunk on the double rule. A buf_16
# there would put 16 fF on the pin.
source [file join $::env(FLOW_DIR) port_lock.tcl]
set root_master [$db findMaster sg13g2_buf_8]
foreach port {core_clk cap_clk jtag_tck} {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set root [odb::dbInst_create $block $root_master clock_root_$port]
    set trunk [odb::dbNet_create $block ${port}_root]
    $trunk setSigType CLOCK
    foreach iterm [$net getITerms] { $iterm connect $trunk }
    [$root findITerm A] connect $net
    [$root findITerm X] connect $trunk
    lassign [edge_spot $bterm $root_master] x y
    join_region $root $x $y
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    $root setDoNotTouch 1
}
global_connect
detailed_placement
lock_port_cells {}

# CONSTRAINTS
# Port budgets count from the mean arrival of the built tree, so the constraints are
# read again before timing repair.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
foreach macro [dict keys $pins_of] {
    set pin [lindex [dict get $pins_of $macro] 0]
    set arrival [get_property [get_pins $macro/[[$pin getMTerm] getName]] arrival_max_rise]
    utl::info FLW 963 "$macro clock at [format %.2f $arrival] ns, flops at [format %.2f [mean_clock_arrival core_clk slow]] ns"
}

# TIMING REPAIR
# Setup repair also resizes tree cells to skew a clock. It took one branch of sequencer
# input registers from buf_8 down to buf_1, 0.5 ns after the mean, and every input of
# that branch then needed hold delay. The tree's drivers are held while it runs.
set tree_cells {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver ne "NULL" && ![[$driver getInst] isDoNotTouch]} { lappend tree_cells [$driver getInst] }
}
lappend tree_cells {*}[spare_flops]
foreach inst $tree_cells { $inst setDoNotTouch 1 }
repair_timing_helper
foreach inst $tree_cells { $inst setDoNotTouch 0 }
utl::info FLW 967 "[llength $tree_cells] tree cells and spare flops held during timing repair"
remove_dead_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TRUNK RULE
# Every clock net above the leaf drivers, that is every net that feeds a buffer,
# inverter or clock gate of a tree, is routed at double width and double spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunks 0
set pending {}
foreach port {core_clk cap_clk jtag_tck} {
    lappend pending [[$block findBTerm $port] getNet]
}
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set feeds 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {![dict exists $::pass_pins $master]} continue
        lassign [dict get $::pass_pins $master] input output
        if {[[$iterm getMTerm] getName] ne $input} continue
        set feeds 1
        lappend pending [[[$iterm getInst] findITerm $output] getNet]
    }
    if {$feeds} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunks
    }
}
utl::info FLW 964 "$trunks clock trunk nets on the double rule"
report_clock_skew
