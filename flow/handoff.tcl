set kit $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set out $::env(HANDOFF)
set design cowfish_tcu

# LIBRARIES
# One corner a session: with several loaded, every timing view would take the slow
# corner's clock to output. The kit's extraction rules hold one model, so the slow and
# fast parasitics take its capacitance 12% up and down, as the sign-off timing does.
set views {
    slow {slow_1p08V_125C slow_1p08V_125C 1.12}
    typ {typ_1p20V_25C typ_1p20V_25C 1.0}
    fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
set corner $::env(CORNER)
lassign [dict get $views $corner] cells macros capacitance
read_liberty $kit/lib/sg13g2_stdcell_$cells.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_$macros.lib
}

# DESIGN
read_db $::env(DB)
source $kit/setRC.tcl

# MODE CONSTRAINTS
# Written flat from the session, with every sourced file and helper resolved.
if {[info exists ::env(MODE)]} {
    set ::clock_tree_built 1
    read_sdc $::env(SDC)
    write_sdc $out/${design}_$::env(MODE).sdc
    exit
}

# PARASITICS
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set spef $out/${design}_$corner.spef
write_spef $spef.nominal
set stream [open $spef.nominal]
set text [read $stream]
close $stream
set stream [open $spef w]
puts -nonewline $stream [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $capacitance PF"]
close $stream
file delete $spef.nominal

# TIMING VIEW
# The functional constraints without driving cells, since write_timing_model would
# count the clock port's driver into every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${design}_$corner $out/${design}_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $out/$design.lef
    write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $out/$design.v
}
