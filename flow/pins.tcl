# PINS
# Sequencer on the west edge and lanes on the east edge, each slice's bits opposite
# its store channel; fail stream, status, TAP, test and the core clock and reset on
# the south edge east of the fail-log stack. Positions follow the placed macros.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]

proc macro_box {pattern} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$edge / double($dbu)} }]
        }
    }
    utl::error FLW 920 "no macro matches $pattern"
}

# Pins in a row along one edge: on a vertical edge from y upwards, on the south edge
# from x eastwards, each on the nearest free track.
proc place_row {ports layer x y step_x step_y} {
    foreach port $ports {
        place_pin -pin_name $port -layer $layer -location [list $x $y] -force_to_die_boundary
        set x [expr {$x + $step_x}]
        set y [expr {$y + $step_y}]
    }
}

proc bits {name low high} {
    set names {}
    for {set bit $low} {$bit <= $high} {incr bit} { lappend names "$name\[$bit\]" }
    return $names
}

# SEQUENCER AND LANES
# Data bits face the expected-data macro above the channel, mask bits the mask macro below.
set pitch 1.26
for {set slice 0} {$slice < 4} {incr slice} {
    set channel_bottom [lindex [macro_box *u_store.u_msk$slice.*] 3]
    set channel_top [lindex [macro_box *u_store.u_exp$slice.*] 1]
    set middle [expr {($channel_bottom + $channel_top) / 2.0}]
    set low [expr {32 * $slice}]
    set high [expr {32 * $slice + 31}]
    place_row [bits seq_mask $low $high] Metal3 $die_left [expr {$middle - 0.5 - 31 * $pitch}] 0 $pitch
    place_row [bits seq_data $low $high] Metal3 $die_left [expr {$middle + 0.5}] 0 $pitch
    place_row [bits lane_data $low $high] Metal3 $die_right [expr {$middle - 15.5 * 2 * $pitch}] 0 [expr {2 * $pitch}]
}

# The header, handshake and fail flag leave the west edge between the log stack and
# slice 0, beside the ingress queue.
set band_bottom [lindex [macro_box *u_log.u_word2.*] 3]
set band_top [lindex [macro_box *u_store.u_msk0.*] 1]
set control [concat seq_valid seq_ready seq_fail [bits seq_side 0 23]]
set middle [expr {($band_bottom + $band_top) / 2.0}]
place_row $control Metal3 $die_left [expr {$middle - ([llength $control] - 1) * $pitch}] 0 [expr {2 * $pitch}]

# The capture clock and reset enter at the east edge halfway up the column.
set gap_bottom [lindex [macro_box *u_store.u_exp1.*] 3]
set gap_top [lindex [macro_box *u_store.u_msk2.*] 1]
place_row {cap_clk cap_rst_n} Metal3 $die_right [expr {($gap_bottom + $gap_top) / 2.0 - 2.0}] 0 4.0

# SOUTH EDGE
set south [list core_clk core_rst_n fail_valid fail_ready {*}[bits fail_data 0 63] \
    stat_busy stat_fail stat_fifo_overflow stat_log_lost stat_bist_active stat_bist_fail \
    jtag_tck jtag_tms jtag_tdi jtag_tdo jtag_trst_n test_mode scan_en]
for {set chain 0} {$chain < 16} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set start [expr {[lindex [macro_box *u_log.u_word0.*] 2] + 10.0}]
set step [expr {($die_right - 20.0 - $start) / ([llength $south] - 1)}]
place_row $south Metal2 $start $die_bottom $step 0
