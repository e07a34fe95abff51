# The display controls apply only in a GUI session, so the script reads the layout and
# then runs itself again inside a hidden one, which QT_QPA_PLATFORM=offscreen allows.
if {![gui::enabled]} {
    set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
    read_lef $kit/lef/sg13g2_tech.lef
    read_lef $kit/lef/sg13g2_stdcell.lef
    foreach macro {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
        read_lef $sram/lef/$macro.lef
    }
    read_def $::env(DEF)
    gui::show "source [file normalize [info script]]" false
    exit
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set view [expr {[info exists ::env(VIEW)] ? $::env(VIEW) : "layout"}]
set margin 40

# Microns per pixel: 1.5 by default, or what gives the die the asked height in pixels.
set resolution 1.5
if {[info exists ::env(HEIGHT)]} {
    set resolution [expr {[$die dy] / double($dbu) / $::env(HEIGHT)}]
}

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/Macro" visible true

switch $view {
    layout {
        # FLOORPLAN
        # Macros as outlines with their names, standard cells without fill, and the pin
        # markers. Supply and signal wiring stay hidden.
        gui::set_display_controls "Nets/*" visible true
        gui::set_display_controls "Nets/Power" visible false
        gui::set_display_controls "Nets/Ground" visible false
        gui::set_display_controls "Instances/*" visible true
        gui::set_display_controls "Instances/Physical/Fill cell" visible false
        gui::set_display_controls "Shape Types/*" visible true
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Misc/Instances/Names" visible true
        gui::set_display_controls "Misc/Labels" visible true

        # Registers keep their unit in their names, so they show where each unit is placed.
        # Highlight group 0 is the green of Metal3, which the pin markers use, and is kept for
        # the spare groups.
        set units {
            u_deskew 1 u_fifo 1
            u_window 2
            u_store 3
            u_compare 4
            u_log 5
            u_framer 6 u_ingress 6 u_config 6
            u_mbist 7 u_tap 7 u_snapshot 7
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE"} continue
            if {![regexp {^(u_[a-z]+)\.} [$inst getName] -> unit]} continue
            if {![dict exists $units $unit]} continue
            gui::highlight_inst [$inst getName] [dict get $units $unit]
        }

        # Spare groups take group 0, the pin markers' green, which no cell inside the core has.
        foreach inst [$block getInsts] {
            if {[string match spare_g* [$inst getName]]} { gui::highlight_inst [$inst getName] 0 }
        }

        # Legend in the highlight colours, beside the east edge
        set legend {
            yellow "deskew, FIFO"
            cyan "tag window"
            magenta "store read registers"
            red "compare"
            dark_green "fail log"
            dark_magenta "framer, ingress, config"
            blue "BIST, TAP, snapshots"
            gray "other logic, buffers"
            green "spare groups"
            white "pins: Metal3 green, Metal2 red"
        }
        set x [expr {[$die xMax] / double($dbu) + 60}]
        set y [expr {[$die yMax] / double($dbu) - 100}]
        foreach {colour text} $legend {
            gui::add_label $x $y $text "left center" $colour 10
            set y [expr {$y - 55}]
        }
        set margin 740
    }
    eco {
        # METAL-ONLY ECO
        # The spare cells that the ECO used in red, the other spares in green, and the
        # nets that it routed in yellow, over the placed cells. The wiring that it held
        # stays hidden, and the picture takes the used groups and 150 um around them.
        gui::set_display_controls "Nets/*" visible false
        gui::set_display_controls "Instances/*" visible true
        gui::set_display_controls "Instances/Physical/Fill cell" visible false
        gui::set_display_controls "Shape Types/*" visible true
        gui::set_display_controls "Shape Types/Routing/*" visible false
        gui::set_display_controls "Misc/Labels" visible true
        set stream [open $::env(ECO_TOUCHED)]
        set touched [lmap line [split [string trim [read $stream]] \n] { lindex $line 0 }]
        close $stream
        foreach inst [$block getInsts] {
            if {[string match spare_g* [$inst getName]]} { gui::highlight_inst [$inst getName] 0 }
        }
        foreach name $::env(ECO_USED) { gui::highlight_inst $name 4 }
        set xs {}
        set ys {}
        foreach name $::env(ECO_USED) {
            set box [[$block findInst $name] getBBox]
            lappend xs [expr {[$box xMin] - 150 * $dbu}] [expr {[$box xMax] + 150 * $dbu}]
            lappend ys [expr {[$box yMin] - 150 * $dbu}] [expr {[$box yMax] + 150 * $dbu}]
        }
        foreach name $touched {
            set net [$block findNet $name]
            if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
            if {$net eq "NULL"} { utl::error FLW 981 "no net $name in the layout" }
            gui::highlight_net [$net getName] 1
        }
        set legend {red "spare cells used" green "spare cells left" yellow "nets routed by the ECO"}
        set x [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 10}]
        set y [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) - 20}]
        foreach {colour text} $legend {
            gui::add_label $x $y $text "left center" $colour 14
            set y [expr {$y - 30}]
        }
        set area [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu)}] [expr {[tcl::mathfunc::min {*}$ys] / double($dbu)}] \
            [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 260}] [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]]
        set resolution [expr {([lindex $area 3] - [lindex $area 1]) / 900.0}]
    }
    grid {
        # SUPPLY GRID
        gui::set_display_controls "Nets/Power" visible true
        gui::set_display_controls "Nets/Ground" visible true
        gui::set_display_controls "Shape Types/*" visible true
    }
    default {
        utl::error FLW 980 "unknown picture view '$view'"
    }
}

# The picture takes the die, the pin markers outside it and the legend on the east.
if {![info exists area]} {
    set area [list [expr {[$die xMin] / double($dbu) - 60}] [expr {[$die yMin] / double($dbu) - 40}] \
        [expr {[$die xMax] / double($dbu) + $margin}] [expr {[$die yMax] / double($dbu) + 40}]]
}
save_image -area $area -resolution $resolution $::env(PNG)
