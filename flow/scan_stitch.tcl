source [file join $::env(FLOW_DIR) scan.tcl]

# SCAN STITCH
# Sixteen chains of one clock each, ordered by place after global placement. The
# chain numbers per clock match the scan port budgets in the constraints.
set block [ord::get_db_block]
set chains_of {core_clk {0 1 2 3 4 5 6 7 8 9 10} cap_clk {11 12 13 14 15}}
set longest 450

set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::scan_masters} continue
    set clock [clock_source $inst]
    if {$clock in {jtag_tck jtag_tck~}} continue
    if {![dict exists $chains_of $clock]} {
        utl::error FLW 940 "scan flop [$inst getName] has clock '$clock', which no chain serves"
    }
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $x $y $inst]
}

# Each clock's flops are cut into strips of equal count from west to east. A chain
# runs north up the west half of its strip and back south down the east half, so it
# starts and ends near its ports on the south edge.
proc order_strip {members} {
    set members [lsort -integer -index 0 $members]
    set half [expr {[llength $members] / 2}]
    set up [lsort -integer -index 1 [lrange $members 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $members $half end]]
    return [lmap member [concat $up $down] { lindex $member 2 }]
}

# Every port that switches gets a buffer of its own. The flow buffers ports before the
# stitch, when the scan ports are still open or tied, so the chains' ports get theirs
# here: beside the port, between the port's net and a new one. Returns the inner net.
proc port_buffer {port net direction {outer NULL}} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_buf_2]
    set name [string map {[ _ ] {}} [$port getName]]
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    if {$direction eq "in"} {
        set inner [odb::dbNet_create $block "${name}_buffered"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        set inner $net
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $outer
    }
    set box [$port getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
    $buffer setPlacementStatus PLACED
    return $inner
}

proc connect_chain {chain insts} {
    set block [ord::get_db_block]
    # A chain may not end on a synchronizer's first stage, whose output must reach the
    # second stage alone: move the nearest other flop to the end.
    set last [expr {[llength $insts] - 1}]
    for {set end $last} {$end >= 0 && [first_stage [lindex $insts $end]]} {incr end -1} {}
    if {$end < 0} { utl::error FLW 941 "chain $chain holds only synchronizer first stages" }
    set insts [concat [lreplace $insts $end $end] [list [lindex $insts $end]]]

    set net [port_buffer [$block findBTerm "scan_in\[$chain\]"] [port_net "scan_in\[$chain\]"] in]
    foreach inst $insts {
        set scan_data [$inst findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
        $scan_data connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain${chain}_[incr ::scan_nets]"]
            $output connect $net
        }
    }

    # scan_out leaves its tie cell and joins the last flop's output.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
                odb::dbInst_destroy [$iterm getInst]
            }
        }
        if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
            odb::dbNet_destroy $tied
        }
    }
    set outside [odb::dbNet_create $block "scan_out_$chain"]
    $port connect $outside
    port_buffer $port $net out $outside
}

set ::scan_nets 0
dict for {clock members} $flops {
    set chains [dict get $chains_of $clock]
    set count [llength $members]
    set length [expr {($count + [llength $chains] - 1) / [llength $chains]}]
    if {$length > $longest} {
        utl::error FLW 942 "$count $clock flops need chains of $length, over $longest"
    }
    set members [lsort -integer -index 0 $members]
    foreach chain $chains {
        set strip [lrange $members 0 [expr {$length - 1}]]
        set members [lrange $members $length end]
        connect_chain $chain [order_strip $strip]
        utl::info FLW 943 "scan chain $chain ($clock): [llength $strip] flops"
    }
}

# The new port buffers join the supply nets.
global_connect
