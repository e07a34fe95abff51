# Timing repair must not resize or remove the BIST select cell, which carries the
# modes' case analysis, nor the instantiated clock gates.
set_dont_touch [get_cells u_mbist.u_bist_sel.u_cell]
set_dont_touch [get_cells -filter "ref_name == sg13g2_slgcp_1" *]
