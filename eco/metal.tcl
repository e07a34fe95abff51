# Metal-only ECO on the released DEF. Pins of placed cells move to other nets, the nets
# they leave or join lose their wires, and only those nets are routed again. Every other
# net is held as special wiring in a scratch copy, so the router sees it as fixed shapes
# and cannot move it.
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) { read_lef $::env(SRAM_DIR)/lef/$macro.lef }
read_def $::env(ECO_START_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set out $::env(ECO_OUT)

# PATCH
set touched {}
set created {}
set stream [open $::env(ECO_CONNECTIONS)]
foreach line [split [read $stream] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[llength $line] != 3} { utl::error FLW 990 "connection not of three fields: $line" }
    lassign $line inst_name pin net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} { utl::error FLW 991 "no cell $inst_name" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { utl::error FLW 992 "no pin $pin on $inst_name" }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        $net setSigType SIGNAL
        lappend created $net_name
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}
close $stream

# Each touched net keeps one driver and at most eight loads, and no net is left
# without a driver or load by the patch, but for a tie that no longer drives anything.
set report [open $out/touched.txt w]
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr drivers } else { incr loads }
    }
    incr loads [llength [$net getBTerms]]
    if {$drivers != 1} { utl::error FLW 993 "net $name has $drivers drivers" }
    if {$loads > 8} { utl::error FLW 994 "net $name has $loads loads" }
    puts $report "$name $loads [expr {$name in $created ? "new" : "existing"}]"
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
close $report
write_def $out/patched.def
puts "patch: [dict size $touched] nets touched, [llength $created] created"

# HELD WIRING
# Every other net becomes special, its wires and vias copied shape by shape.
set shape [odb::dbShape]
set itr [odb::dbWireShapeItr]
set held {}
set supplies 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        incr supplies
        continue
    }
    if {[dict exists $touched [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set swire [odb::dbSWire_create $net ROUTED]
        $itr begin $wire
        while {[$itr next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set box [$via getBBox]
                odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$box xMin]}] \
                    [expr {[$shape yMin] - [$box yMin]}] NONE
            } else {
                odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    lappend held $net
}
puts "held: [llength $held] nets"
if {[llength $held] + [dict size $touched] != [llength [$block getNets]] - $supplies} {
    utl::error FLW 995 "held and touched nets do not add up to the signal nets"
}

# ROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment Metal2 0.5
set_global_routing_layer_adjustment Metal3 0.1
set_global_routing_layer_adjustment Metal4-Metal5 0.05
global_route -guide_file $out/route.guide -congestion_iterations 30 -verbose
detailed_route -output_drc $out/route_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1
check_antennas -report_file $out/antenna.rpt

# The scratch DEF carries only the new routes. The held copies go first, since the DEF
# writer takes a rectangle of odd width on both sides for no wire.
foreach net $held {
    foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
}
write_def $out/scratch.def
