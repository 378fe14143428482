# kuskokwim_xbar settings

# Routing
# TopMetal2 belongs to the chip.
set signal_layers Metal2-TopMetal1
set pin_horizontal_layer Metal3
set pin_vertical_layer Metal4
set supply_pin_layer TopMetal1

# Outline
# Partitions sit 20 um above the south edge and 20 um apart, 10 um from the east and west edges.
set die_width 3280.0
set die_height 1640.0
set core_margin_x 3.84
set core_margin_y 3.78
set partition_south 20.0
set partition_west 10.0
set partition_gap 20.0
set partition_halo 2.0

# Placement
set placement_density 0.55
set slice_height 200.0

# Scan
set scan_chain_bits {16 17}
