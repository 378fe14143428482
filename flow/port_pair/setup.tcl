# port_pair settings

# Routing
set signal_layers Metal2-Metal5
set pin_horizontal_layer Metal3
set pin_vertical_layer Metal4
set supply_pin_layer TopMetal1

# Outline
# Utilization is counted at routing, after the clock tree and repair add their cells. The height was
# sized from the first full synthesis (STAGE_DEPTH 12): its cell area plus scan flops, grown by 15%, at
# 52% of the core less the SRAMs and their halos, rounded up to 321 rows.
set die_width 800.0
set die_height 1220.94
set core_margin_x 3.84
set core_margin_y 3.78
set target_utilization 0.52
set routing_growth 1.15
set macro_halo 10.0

# Placement
set placement_density 0.60

# Scan
set scan_chain_bits {0 1 2 3}
