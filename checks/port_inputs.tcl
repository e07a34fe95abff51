set kit $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(CORNER)

# LIBRARIES
# One corner a session, as sign-off times them.
set views {slow {slow_1p08V_125C slow_1p08V_125C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $views $corner] cells macros
read_liberty $kit/lib/sg13g2_stdcell_$cells.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_$macros.lib
}

# DESIGN
# The sign-off run's own database and extraction, with the tree built.
read_db $::env(DB)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set mean [mean_clock_arrival core_clk]
set out [open $::env(OUT) w]
puts $out [join [list session $corner $::env(DB) $::env(SPEF) [format %.6f $mean]] \t]

proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

# Midway between the early and late arrival of core_clk's rising edge.
proc clock_arrival {pin} {
    sta::redirect_string_begin
    report_arrival -digits 6 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\(core_clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        error "no core_clk arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# INPUT PATHS
# Each path from a sequencer input to a register, its worst hold and setup check, the
# register's clock against the mean, the data delay from the port pin to D, and the
# cells between them. A search frees the path ends of the one before, so each port's
# paths are read out before any clock arrival is asked for.
set ports [get_ports {seq_valid seq_data[*] seq_mask[*] seq_side[*]}]
set offsets {}
foreach port $ports {
    set name [get_full_name $port]
    set rows {}
    foreach side {min max} {
        foreach end [sta::find_timing_paths -from $port -path_delay $side -group_path_count 100000 -endpoint_path_count 1] {
            set path [$end path]
            set cells {}
            foreach pin [lrange [$path pins] 1 end-1] {
                set instance [get_name [$pin instance]]
                if {$instance ni $cells} { lappend cells $instance }
            }
            set data [expr {[$end data_arrival_time] - [[$path start_path] arrival]}]
            lappend rows [list $side [get_full_name [$end pin]] [get_name [[$end pin] instance]] $data [$end slack] $cells]
        }
    }
    if {![llength $rows]} { error "$name reaches no register" }
    foreach row $rows {
        lassign $row side end register data slack cells
        set clock_pin [get_pins -quiet $register/CLK]
        if {![llength $clock_pin]} { error "$name ends at $end, which is no flop" }
        if {![dict exists $offsets $register]} { dict set offsets $register [expr {[clock_arrival $clock_pin] - $mean}] }
        set masters [lmap instance $cells { get_property [get_cells $instance] ref_name }]
        set delays [llength [lsearch -all $masters sg13g2_dlygate*]]
        puts $out [join [list path $side $name $end [format %.4f [dict get $offsets $register]] [ns $data] [ns $slack] \
            $delays [join $masters ,]] \t]
    }

    # Onward from the register, into the core, with the data cells of the worst path.
    foreach register [lsort -unique [lmap row $rows { lindex $row 2 }]] {
        foreach side {min max} {
            set ends [sta::find_timing_paths -from [get_cells $register] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            if {![llength $ends]} { error "no path from $register" }
            set end [lindex $ends 0]
            set cells [lsort -unique [lmap pin [lrange [[$end path] pins] 1 end-1] { get_name [$pin instance] }]]
            set delays [llength [lsearch -all [lmap instance $cells { get_property [get_cells $instance] ref_name }] sg13g2_dlygate*]]
            puts $out [join [list onward $side $name $register [get_full_name [$end pin]] [ns [$end slack]] $delays] \t]
        }
    }
}
puts $out "end\t[llength $ports]"
close $out
