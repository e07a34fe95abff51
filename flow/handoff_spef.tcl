set kit $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)
set corner $::env(CORNER)

# LAYOUT
read_lef $kit/lef/sg13g2_tech.lef
read_lef $kit/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef $sram/lef/$macro.lef
}
read_def $::env(DEF)

# EXTRACTION
# The kit's rules hold one model, so the slow and fast parasitics take its
# capacitance 12% up and down, as the sign-off timing does.
set scales {slow 1.12 typ 1 fast 0.88}
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
set spef $::env(SPEF)
write_spef $spef.nominal

set stream [open $spef.nominal]
set text [read $stream]
close $stream
if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT [dict get $scales $corner] PF" text]} {
    error "no *C_UNIT line in $spef.nominal"
}
set stream [open $spef.part w]
puts -nonewline $stream $text
close $stream
file rename -force $spef.part $spef
file delete $spef.nominal
