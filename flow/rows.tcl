# IHP needs no well taps. Rows stop 5 sites short of a macro's sides and one row short
# of its top and bottom, which leaves the pin edge a row for access wires.
cut_rows -halo_width_x 2.4 -halo_width_y 3.78

source [file join $::env(FLOW_DIR) spare_sites.tcl]
