set kit $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)

# LIBRARIES
# One corner a session, as sign-off times them.
set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cells macros
read_liberty $kit/lib/sg13g2_stdcell_$cells.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_$macros.lib
}

# DESIGN
# The sign-off run's own database and extracted parasitics, with the tree built.
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set out [open $::env(OUT) w]
puts $out "session\t$mode\t$corner\t$::env(DB)\t$::env(SPEF)"

# CLOCKS
# Arrivals are midway between early and late, as the port budgets count them, and
# each clock's mean over its flops is the reference of those budgets.
proc arrivals {pin} {
    set found {}
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    foreach {- clock edge early late} [regexp -all -inline {\((\S+) ([\^v])\) r (-?[\d.]+):(-?[\d.]+)} $text] {
        dict set found $clock $edge [list $early $late]
    }
    return $found
}

foreach clock [all_clocks] {
    set name [get_name $clock]
    set waveform [$clock waveform]
    set pins [lmap pin [get_property $clock sources] { get_full_name $pin }]
    puts $out [join [list clock $name [join $pins ,] [get_property $clock period] \
        [sta::time_sta_ui [lindex $waveform 1]] [mean_clock_arrival $name]] \t]
}

# SINKS
# Flops, and the clock pins of the SRAMs that clock a check in this mode.
set sinks {}
set macros {}
foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    lappend macros [$instance getName]
    foreach pin [get_pins -of_objects [get_cells [$instance getName]]] {
        if {[get_property $pin is_register_clock]} { lappend sinks $pin macro }
    }
}
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_name [$pin instance]] ni $macros} { lappend sinks $pin flop }
}

set register_of {}
proc sink {pin kind} {
    global out register_of
    dict lappend register_of [get_name [$pin instance]] [get_full_name $pin]
    dict for {clock edges} [arrivals $pin] {
        dict for {edge times} $edges {
            puts $out [join [list sink $clock [get_full_name $pin] $kind $edge {*}$times] \t]
        }
    }
}
foreach {pin kind} $sinks {
    sink $pin $kind
}

# A port path may end at a clock gate's enable rather than at a register: its clock
# input then stands for the register. Any other endpoint is listed by its pin.
proc clocked {end} {
    global register_of
    set instance [$end instance]
    foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
        if {[sta::is_clock $pin]} { sink $pin gate }
    }
    if {![dict exists $register_of [get_name $instance]]} {
        dict set register_of [get_name $instance] "pin:[get_full_name $end]"
    }
}

# PORT REGISTERS
# The registers that each port's paths meet first or leave from, with case analysis
# applied, so that only the mode's own paths are traced.
set interfaces {
    func {
        sequencer {seq_valid seq_data[*] seq_mask[*] seq_side[*] seq_ready seq_fail}
        fail {fail_ready fail_valid fail_data[*] stat_*}
        lanes {lane_data[*]}
        tap {jtag_tms jtag_tdi jtag_tdo}
    }
    shift {
        scan {scan_in[*] scan_out[*]}
    }
}
dict for {interface patterns} [dict get $interfaces $mode] {
    set ports [get_ports -quiet $patterns]
    puts $out [join [list interface $interface [llength $ports]] \t]
    foreach port $ports {
        set name [get_full_name $port]
        if {[get_property $port direction] eq "input"} {
            set ends [get_fanout -from $port -endpoints_only -flat -trace_arcs enabled]
            set direction in
        } else {
            set ends [get_fanin -to $port -startpoints_only -flat -trace_arcs enabled]
            set direction out
        }
        set registers {}
        foreach end $ends {
            if {[$end is_top_level_port]} {
                lappend registers "port:[get_full_name $end]"
                continue
            }
            set instance [get_name [$end instance]]
            if {![llength [get_pins -of_objects [$end instance] -filter "direction == output"]]} continue
            if {![dict exists $register_of $instance]} {
                clocked $end
            }
            lappend registers {*}[dict get $register_of $instance]
        }
        foreach register [lsort -unique $registers] {
            puts $out [join [list port $interface $direction $name $register] \t]
        }
        if {![llength $registers]} {
            puts $out [join [list port $interface $direction $name none] \t]
        }
    }
}
close $out
