set kit $::env(PLATFORM_DIR)
set sram $::env(SRAM_DIR)

# LIBRARIES
# The first library sets the units, so the slow standard cells come before the macros.
set_thread_count $::env(SYNTH_THREADS)
read_liberty $kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $::env(MACROS) {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
# The technology LEF gives real wire loads; without it the library's wire-load model
# more than doubles the estimate on a block of this size.
read_lef -tech $kit/lef/sg13g2_tech.lef
read_lef -library $kit/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
    read_lef -library $sram/lef/$macro.lef
}

# CELLS
# Scan flops are left to the scan swap after the floorplan, clock gates to the RTL's
# wrappers, and delay cells to hold repair.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2
    sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    sg13g2_ebufn_2 sg13g2_ebufn_4 sg13g2_ebufn_8 sg13g2_einvn_2 sg13g2_einvn_4 sg13g2_einvn_8
    sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8 sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
}
# Each constant output gets its own tie cell, so the scan stitch can take a scan_out
# port off its tie without touching the others.
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# RTL
read_rtl -top $::env(DESIGN_NAME) -ignore_assertions {*}$::env(RTL_FILES)

# HIERARCHY
# The block is placed flat and the netlist is written as one module. Instance names
# keep their RTL path joined by dots, so constraints and layout scripts find the
# macros (u_store.u_exp0.u_macro) and the BIST select cell (u_mbist.u_bist_sel.u_cell).
set_flatten_separator .

# REGISTERS
# Every RTL register keeps its name and polarity, constant and duplicate ones too, so
# the sign-off register match and the equivalence check pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# The kit cells that the wrappers instantiate (u_cell: clock gates and the BIST select
# buffer) stay as written: a gate may be always enabled, and the select buffer carries
# the modes' case analysis.
set_dont_touch [get_cells -hierarchical *.u_cell]

synthesize
report_results
report_cell_usage > $::env(SYNTH_REPORTS)/synth_cells.txt
report_estimate > $::env(SYNTH_REPORTS)/synth_estimate.txt
write_netlist -flat $::env(SYNTH_NETLIST)
