source [file join $::env(FLOW_DIR) scan.tcl]
source [file join $::env(FLOW_DIR) spare_group.tcl]

# SPARE GROUPS
# The groups go into the sites that the floorplan held, in place of their blockages, and
# are locked there. They come after the tie sharing, which would take their ties, and
# before the scan stitch, which takes their scan flops into the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set property [odb::dbStringProperty_find $block spare_sites]
if {$property eq "NULL"} { utl::error FLW 994 "the floorplan left no spare sites" }
set sites [$property getValue]
lassign [spare_footprint] group_width group_height

set spare_blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    dict set spare_blockages "[$box xMin] [$box yMin]" $blockage
}

# A row's orientation at a height
array set row_orient {}
foreach row [$block getRows] {
    set row_orient([[$row getBBox] yMin]) [$row getOrient]
}

# CLOCKS
# Spare flops hang on the clock port's own net, so the tree builder puts them on an
# ungated leaf. Groups in the capture strip serve the capture clock, and the group
# nearest the TAP's flops takes TCK flops of the TAP's own type.
set strip {}
foreach region [$block getRegions] {
    if {[$region getName] eq "capture_strip"} { set strip [lindex [$region getBoundaries] 0] }
}
if {$strip eq ""} { utl::error FLW 995 "no capture strip region" }

set tap_x 0
set tap_y 0
set tap_flops 0
foreach inst [$block getInsts] {
    if {![string match u_tap.* [$inst getName]] || ![[$inst getMaster] isSequential]} continue
    lassign [$inst getLocation] x y
    incr tap_x $x
    incr tap_y $y
    incr tap_flops
}
if {!$tap_flops} { utl::error FLW 996 "no TAP flops found" }
set tap_x [expr {$tap_x / $tap_flops}]
set tap_y [expr {$tap_y / $tap_flops}]

set tck_site {}
set tck_distance {}
foreach {x y} $sites {
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$tck_site eq "" || $distance < $tck_distance} {
        set tck_site "$x $y"
        set tck_distance $distance
    }
}

set scan_enable [port_net scan_en]

# GROUPS
set count 0
set flops_of {}
foreach {x y} $sites {
    set group [format spare_g%02d $count]
    if {![dict exists $spare_blockages "$x $y"]} { utl::error FLW 997 "no blockage at spare site $x $y" }
    odb::dbBlockage_destroy [dict get $spare_blockages "$x $y"]

    set centre_x [expr {$x + $group_width / 2}]
    set centre_y [expr {$y + $group_height / 2}]
    if {"$x $y" eq $tck_site} {
        set clock jtag_tck
    } elseif {[$strip xMin] <= $centre_x && $centre_x <= [$strip xMax] && [$strip yMin] <= $centre_y && $centre_y <= [$strip yMax]} {
        set clock cap_clk
    } else {
        set clock core_clk
    }
    set clock_net [port_net $clock]

    set cells {}
    set row_y $y
    foreach row $::spare_rows {
        set cell_x $x
        foreach {role master_name} $row {
            if {$clock eq "jtag_tck" && [string match flop* $role]} { set master_name $::spare_tck_flop }
            set master [$db findMaster $master_name]
            set inst [odb::dbInst_create $block $master ${group}_$role]
            $inst setOrient $row_orient($row_y)
            $inst setLocation $cell_x $row_y
            $inst setPlacementStatus LOCKED
            dict set cells $role $inst
            incr cell_x [$master getWidth]
        }
        incr row_y [$master getHeight]
    }

    dict for {tie spec} $::spare_ties {
        lassign $spec output loads
        set net [odb::dbNet_create $block ${group}_${tie}_net]
        [[dict get $cells $tie] findITerm $output] connect $net
        foreach {role pin} $loads {
            [[dict get $cells $role] findITerm $pin] connect $net
        }
    }
    foreach role {flop0 flop1} {
        set flop [dict get $cells $role]
        [$flop findITerm CLK] connect $clock_net
        if {[$flop findITerm SCE] ne "NULL"} { [$flop findITerm SCE] connect $scan_enable }
        dict incr flops_of $clock
    }
    incr count
}
global_connect
utl::info FLW 998 "$count spare groups, flops by clock: $flops_of"
