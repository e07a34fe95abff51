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
set out [open $::env(OUT) w]
puts $out [join [list session $corner $::env(DB) $::env(SPEF)] \t]

proc ns {seconds} { format %.6f [expr {$seconds * 1e9}] }
proc plain {name} { string map {\\ {}} $name }

# CORE CLOCK FLOPS
# Each flop's arrival and their mean as the sign-off's own SDC procedures measure them,
# midway between early and late. They leave the SRAMs and the clock gates out.
lassign [::clock_arrival::measure core_clk] clock pins means
if {[dict size $means] != 1} { error "core_clk has no propagated arrival at exactly one corner: $means" }
puts $out [join [list mean core_clk [ns [lindex $means 1]] [dict size $pins]] \t]
dict for {pin arrival} $pins {
    puts $out [join [list flop [get_full_name $pin] [ns [lindex $arrival 1]]] \t]
}

# SRAM CLOCK PINS
set block [ord::get_db_block]
foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$instance getName]]] {
        if {![get_property $pin is_register_clock]} continue
        set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        set arrival [expr {[dict exists $found core_clk] ? [ns [lindex [dict get $found core_clk] 1]] : "none"}]
        puts $out [join [list macro [plain [$instance getName]] [get_full_name $pin] $arrival] \t]
    }
}

# CORE RESET TREE
# From the last stage of the core reset synchronizer, through buffers, inverters and the
# scan bypass multiplexer, to every RESET_B pin, counting the cells passed on the way.
# Antenna diodes are no loads.
set synchronizer u_core_reset
set stages {}
foreach instance [$block getInsts] {
    if {[string first "$synchronizer.stage\[1\]" [plain [$instance getName]]] == 0} { lappend stages $instance }
}
if {[llength $stages] != 1} { error "[llength $stages] instances named $synchronizer.stage\[1\]*, expected one" }
set stage [lindex $stages 0]
set output [$stage findITerm Q]
if {$output eq "NULL" || [$output getNet] eq "NULL"} { error "[$stage getName] drives no net from Q" }
puts $out [join [list root [plain [$stage getName]] [plain [[$output getNet] getName]]] \t]

set kinds {}
proc kind {master} {
    global kinds
    set name [$master getName]
    if {![dict exists $kinds $name]} {
        set view [lindex [get_lib_cells -quiet */$name] 0]
        if {[$master getType] eq "CORE_ANTENNACELL"} { set kind diode
        } elseif {$view eq ""} { set kind other
        } elseif {[$view is_buffer]} { set kind buffer
        } elseif {[$view is_inverter]} { set kind inverter
        } elseif {[string match sg13g2_mux2_* $name]} { set kind mux
        } else { set kind other }
        dict set kinds $name $kind
    }
    dict get $kinds $name
}

proc driven {instance} {
    foreach iterm [$instance getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

set pending [list [list [$output getNet] 0 0]]
set seen {}
while {[llength $pending]} {
    lassign [lindex $pending 0] net depth inversions
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set resets 0
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set instance [$iterm getInst]
        set master [$instance getMaster]
        set pin [[$iterm getMTerm] getName]
        set name "[plain [$instance getName]]/$pin"
        set kind [kind $master]
        if {$kind eq "diode"} continue
        incr sinks
        if {$pin eq "RESET_B"} {
            incr resets
            puts $out [join [list load $name $depth $inversions [plain [$net getName]]] \t]
        } elseif {$kind in {buffer inverter} || $kind eq "mux" && $pin in {A0 A1}} {
            set next [driven $instance]
            puts $out [join [list pass [plain [$instance getName]] [$master getName] $kind [expr {$depth + 1}]] \t]
            if {$next ne "NULL"} {
                lappend pending [list $next [expr {$depth + 1}] [expr {$inversions + ($kind eq "inverter")}]]
            }
        } else {
            puts $out [join [list other $name [$master getName] $depth] \t]
        }
    }
    puts $out [join [list net [plain [$net getName]] $depth $resets $sinks] \t]
}
puts $out "end\t[dict size $pins]\t[dict size $seen]"
close $out
