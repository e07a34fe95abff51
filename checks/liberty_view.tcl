foreach library $::env(LIBERTY) {
    read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)
read_sdc $::env(SDC)
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1

set stream [open $::env(OUT) w]

# REFERENCE ARRIVALS
# Early and late latency of each named clock's rising and falling edge at each reference
# register, which the port delays count from
if {[info exists ::env(REFERENCES)]} {
    foreach {name pin} $::env(REFERENCES) {
        set clock [lindex [get_clocks $name] 0]
        set falls [sta::time_sta_ui [lindex [$clock waveform] 1]]
        sta::redirect_string_begin
        report_arrival -digits 6 [get_pins $pin]
        set text [sta::redirect_string_end]
        set number {([-0-9.e]+)}
        if {![regexp "\\($name \\^\\) r $number:$number" $text -> rise_early rise_late]
            || ![regexp "\\($name v\\) r \\S+ f $number:$number" $text -> fall_early fall_late]} {
            error "no arrival of $name at $pin: $text"
        }
        puts $stream [join [list reference $name $pin $rise_early $rise_late \
            [expr {$fall_early - $falls}] [expr {$fall_late - $falls}]] \t]
    }
}

# PORT SLACK
# The worst setup and hold slack through each port
foreach port [get_ports *] {
    set pin [sta::get_port_pin $port]
    set values {}
    foreach side {max min} {
        set slack [get_property $pin slack_$side]
        lappend values [expr {abs($slack) > 1e6 ? "none" : [format %.6f $slack]}]
    }
    puts $stream [join [concat port [get_full_name $port] $values] \t]
}
puts $stream end
close $stream
