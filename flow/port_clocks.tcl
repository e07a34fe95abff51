set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a net, through buffers alone, or "" behind any other cell.
proc tree_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq "" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# SEQUENCER INPUT REGISTERS
# The registers that each sequencer input reaches through buffers alone. Their clock
# pins leave the tree before it is built, and after it they get a branch of their own.
if {![info exists ::port_registers]} {
    set ::port_registers {}
    foreach bterm [$block getBTerms] {
        if {![string match seq_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
        set pending [list [$bterm getNet]]
        while {[llength $pending]} {
            set net [lindex $pending 0]
            set pending [lrange $pending 1 end]
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                    lappend pending [[$inst findITerm X] getNet]
                } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "D"} {
                    lappend ::port_registers [$inst getName]
                }
            }
        }
    }
    set ::port_registers [lsort -unique $::port_registers]
    foreach name $::port_registers {
        set clock_pin [[$block findInst $name] findITerm CLK]
        if {[tree_port [$clock_pin getNet]] ne "core_clk"} {
            utl::error FLW 980 "$name is a sequencer input register off core_clk"
        }
        $clock_pin disconnect
    }
    utl::info FLW 981 "[llength $::port_registers] sequencer input register clock pins taken off before the tree"
    return
}

# AIMS
# With a 0 ns minimum input delay from the mean arrival, hold at the fast corner is
#   input buffer and wire - 10% of the mean latency (5% early and late derates)
#   - 1.05 x the register's offset from the mean - 0.05 ns uncertainty - hold time.
# The buffer and wire give about 0.05 ns and the scan flop's hold time is about
# -0.10 ns, so a register at the mean has about 0 ns of hold slack (worst -0.05 ns).
# The tree's repair keeps 0.1 ns in hand, so the registers are clocked 0.15 ns ahead of
# the mean at the fast corner. The sign-off allows port registers 0.5 ns from the mean.
# At the slow corner, routed branches landed up to 0.16 ns from their placement
# estimate, either way, so the earliest register is held within 0.35 ns of the mean.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set lead 0.15
set window 0.35
estimate_parasitics -placement
set fast_aim [expr {[mean_clock_arrival core_clk fast] - $lead}]
set slow_floor [expr {[mean_clock_arrival core_clk slow] - $window}]

proc corner_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
    if {![regexp {\(core_clk \^\) r ([-0-9.e]+):([-0-9.e]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2}]
}

# Splits {name x y} items into groups of a given size at most, halving along the longer
# side, with every group but the last full.
proc split_groups {items size} {
    if {[llength $items] <= $size} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -integer -index $index $items]
    set half [expr {$size * ((([llength $items] + $size - 1) / $size + 1) / 2)}]
    concat [split_groups [lrange $sorted 0 $half-1] $size] [split_groups [lrange $sorted $half end] $size]
}

proc center {items} {
    set x 0
    set y 0
    foreach item $items {
        incr x [lindex $item 1]
        incr y [lindex $item 2]
    }
    list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]
}

proc add_buffer {master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $name]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Mean fast arrival, and earliest slow arrival, over the registers below a buffer.
proc group_arrival {buffer} {
    set fast {}
    set slow {}
    set pending [list [[$buffer findITerm X] getNet]]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[$iterm getMTerm] getName] eq "A"} {
                lappend pending [[[$iterm getInst] findITerm X] getNet]
                continue
            }
            set pin [get_pins [[$iterm getInst] getName]/CLK]
            lappend fast [corner_arrival $pin fast]
            lappend slow [corner_arrival $pin slow]
        }
    }
    list [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}] [tcl::mathfunc::min {*}$slow]
}

proc group_miss {buffer} {
    lassign [group_arrival $buffer] fast slow
    expr {abs($fast - $::port_fast_aim) + ($slow < $::port_slow_floor ? 1e3 : 0)}
}
set ::port_fast_aim $fast_aim
set ::port_slow_floor $slow_floor

# BRANCH
# Registers in groups of eight near each other, each group on a leaf buffer, and the
# leaves in groups of four on a branch buffer at their centre.
set registers {}
foreach name $::port_registers {
    set box [[[$block findInst $name] findITerm CLK] getBBox]
    lappend registers [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set leaf_master [$db findMaster sg13g2_buf_8]
set leaves {}
foreach group [split_groups $registers 8] {
    set leaf [add_buffer $leaf_master port_clock_leaf_[llength $leaves] {*}[center $group]]
    foreach item $group { [[$block findInst [lindex $item 0]] findITerm CLK] connect [[$leaf findITerm X] getNet] }
    lappend leaves [list $leaf {*}[center $group]]
}

set branch_master [$db findMaster sg13g2_buf_16]
set branches {}
foreach group [split_groups $leaves 4] {
    set branch [add_buffer $branch_master port_clock_branch_[llength $branches] {*}[center $group]]
    foreach item $group { [[lindex $item 0] findITerm A] connect [[$branch findITerm X] getNet] }
    lappend branches $branch
}

# SOURCES
# Buffers of the core tree with a free output and no gate or macro behind or on them.
# Each branch is tried on the sources within 700 um whose arrival suits it (the five
# nearest where fewer are that close), and keeps the one that brings its registers
# closest to the fast aim without leaving the window at the slow corner. Far sources
# rank lower, at 0.1 ns for 500 um, because the placement estimate misjudges a long
# clock wire: a branch hung 1.5 mm from its source came out 0.3 ns earlier than
# estimated at the fast corner, once routed on the trunk rule.
set sources {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    if {[string match port_clock_* [$inst getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || [tree_port $net] ne "core_clk"} continue
    if {[lsearch -exact [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] isBlock }] 1] >= 0} continue
    set arrival [corner_arrival [get_pins [$inst getName]/X] fast]
    if {$arrival eq ""} continue
    lappend sources [list $net $arrival {*}[$inst getLocation]]
}
if {![llength $sources]} { utl::error FLW 982 "no core_clk tree buffer to hang the sequencer branches on" }

set reach [expr {700 * $dbu}]
foreach branch $branches {
    lassign [$branch getLocation] x y
    set nearby {}
    foreach source $sources {
        lassign $source net arrival source_x source_y
        if {[llength [$net getITerms]] > 8} continue
        lappend nearby [list [expr {abs($source_x - $x) + abs($source_y - $y)}] $net $arrival]
    }
    set nearby [lsort -real -index 0 $nearby]
    set inside [lmap entry $nearby { if {[lindex $entry 0] > $reach} continue; set entry }]
    set nearby [expr {[llength $inside] >= 5 ? $inside : [lrange $nearby 0 4]}]
    if {![llength $nearby]} { utl::error FLW 983 "no free core_clk tree net for [$branch getName]" }

    # The branch's own delay, on the nearest source.
    [$branch findITerm A] connect [lindex $nearby 0 1]
    estimate_parasitics -placement
    set delay [expr {[lindex [group_arrival $branch] 0] - [lindex $nearby 0 2]}]
    [$branch findITerm A] disconnect

    set ranked {}
    foreach candidate $nearby {
        lassign $candidate distance net arrival
        lappend ranked [list [expr {abs($arrival + $delay - $fast_aim) + 0.1 * $distance / (500.0 * $dbu)}] $net]
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 9] {
        [$branch findITerm A] connect [lindex $candidate 1]
        estimate_parasitics -placement
        set miss [group_miss $branch]
        if {$best eq {} || $miss < [lindex $best 0]} { set best [list $miss [lindex $candidate 1]] }
    }
    [$branch findITerm A] connect [lindex $best 1]
    lassign [group_arrival $branch] fast slow
    utl::info FLW 984 "[$branch getName] on [[lindex $best 1] getName]: registers [format %+.3f [expr {$fast - $fast_aim - $lead}]] ns from the mean at the fast corner on average, the earliest [format %+.3f [expr {$slow - $slow_floor - $window}]] ns at the slow corner"
}

# LEAVES
# Each leaf is then sized to bring its own registers nearer the aim.
foreach item $leaves {
    set leaf [lindex $item 0]
    set best {}
    foreach master {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
        $leaf swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        set miss [group_miss $leaf]
        if {$best eq {} || $miss < [lindex $best 0]} { set best [list $miss $master] }
    }
    $leaf swapMaster [$db findMaster [lindex $best 1]]
}

estimate_parasitics -placement
set offsets {}
foreach name $::port_registers {
    set pin [get_pins $name/CLK]
    lappend offsets [list [expr {[corner_arrival $pin fast] - $fast_aim - $lead}] [expr {[corner_arrival $pin slow] - $slow_floor - $window}]]
}
set fast_offsets [lsort -real [lmap offset $offsets { lindex $offset 0 }]]
set slow_offsets [lsort -real [lmap offset $offsets { lindex $offset 1 }]]
global_connect
utl::info FLW 985 "[llength $::port_registers] sequencer input registers on [llength $leaves] leaves and [llength $branches] branches; offset from the mean [format %+.3f [lindex $fast_offsets 0]] to [format %+.3f [lindex $fast_offsets end]] ns fast, [format %+.3f [lindex $slow_offsets 0]] to [format %+.3f [lindex $slow_offsets end]] ns slow"
detailed_placement
