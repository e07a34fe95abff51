# ANTENNAS
# Diodes go in on the global routes, with a margin below the ratios, so that detailed
# routing starts from nets that pass.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
