source [file join $::env(FLOW_DIR) scan.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# EARLY MACRO CLOCKS
# Each SRAM gets a clock buffer of its own beside its clock pins, fed from the tree
# cell whose output comes nearest 0.6 ns (and the new buffer's own delay) ahead of the
# flops' mean arrival at the slow corner. That buys the 5.3 ns read path its margin and
# covers most of the macros' input hold.
set lead 0.6
set buffer_delay 0.22
set reach [expr {1200 * $dbu}]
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
# Each tree net feeds one macro buffer at most, so no source carries a long branch.
# Sources are tried in order of their estimated arrival, and each try is timed, until
# the macro's clock lands within 0.1 ns of the aim. A later macro can slow an earlier
# one's source through a shared branch, so macros that end off the aim are tried again.
set aim [expr {$target + $buffer_delay}]
set used {}

proc hang_macro {buffer pin ranked} {
    upvar used used aim aim
    set current [[$buffer findITerm A] getNet]
    set best {}
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 19] {
        set source [lindex $entry 1]
        if {[$source getName] in $used && $source ne $current} continue
        if {[llength [$source getITerms]] > 8 && $source ne $current} continue
        [$buffer findITerm A] connect $source
        estimate_parasitics -placement
        set arrival [get_property $pin arrival_max_rise]
        if {$best eq {} || abs($arrival - $aim) < abs([lindex $best 1] - $aim)} { set best [list $source $arrival] }
        if {abs($arrival - $aim) < 0.1} break
    }
    [$buffer findITerm A] connect [lindex $best 0]
    if {$current ne "NULL"} { set used [lsearch -all -inline -not -exact $used [$current getName]] }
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
        if {$distance > $reach} continue
        # A far source costs wire delay, counted as 0.2 ns for 500 um.
        lappend ranked [list [expr {abs($arrival - $target) + 0.2 * $distance / (500.0 * $dbu)}] $net]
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
    set pin [get_pins $macro/[[[lindex $iterms 0] getMTerm] getName]]
    hang_macro $buffer $pin $ranked
    lappend hung [list $macro $buffer $pin $ranked]
    incr count
}

estimate_parasitics -placement
foreach entry $hung {
    lassign $entry macro buffer pin ranked
    if {abs([get_property $pin arrival_max_rise] - $aim) > 0.1} { hang_macro $buffer $pin $ranked }
}
estimate_parasitics -placement
foreach entry $hung {
    lassign $entry macro buffer pin ranked
    set source [[$buffer findITerm A] getNet]
    utl::info FLW 962 "$macro: clock from [$source getName], [format %.2f [get_property $pin arrival_max_rise]] ns for an aim of [format %.2f $aim] ns"
}
global_connect
detailed_placement

# SEQUENCER INPUT CLOCKS
source [file join $::env(FLOW_DIR) port_clocks.tcl]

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
foreach inst $tree_cells { $inst setDoNotTouch 1 }
repair_timing_helper
foreach inst $tree_cells { $inst setDoNotTouch 0 }
utl::info FLW 967 "[llength $tree_cells] tree cells held during timing repair"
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
