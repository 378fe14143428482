# port_pair settings

# Routing
set signal_layers Metal1-Metal5
set pin_horizontal_layer Metal3
set pin_vertical_layer Metal4
set supply_pin_layer TopMetal1

# Outline
# Utilization is counted at routing, after the clock tree and repair add their cells. The height gives
# the routed cell area 52% of the core less the SRAM row and its halo, in 309 rows; the routed area came
# out 12% above the synthesized one with scan flops.
set die_width 800.0
set die_height 1175.58
set core_margin_x 3.84
set core_margin_y 3.78
set target_utilization 0.52
set routing_growth 1.12
set macro_halo 10.0

# The two SRAMs stand one row apart, not abutted: abutted, their own Metal2 and NWell shapes at the shared edge
# break M2.b and NW.b, which a run that takes the SRAMs as black boxes does not see.
set sram_gap 3.78

# Placement
set placement_density 0.60

# Scan
set scan_chain_bits {0 1 2 3}

# Clock tree
# Liberty's fanout limit of 8 binds the tree's clusters too. The tree is built from buffers alone, with the
# strongest at its root, and with no limit on the distance between its cells. Held to 400 um apart, the cells
# made the clk_core tree ten levels deep from the pin on the north edge, with weak cells on the long wires at its
# root, and 1.5 ns of latency; the metal fill then added most of its delay there. Free, the builder drives the
# long wires round the SRAM row from strong cells, and the tree is six levels deep with 1.1 ns.
set cts_cluster_size 8
set cts_root_cell sg13g2_buf_16
set cts_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_max_skew 0.1
set clock_pad_cell sg13g2_buf_2
set clock_pad_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}

# Timing repair
# Hold into the SRAMs needs 0.1 ns in hand after the tree.
set setup_margin 0.1
set hold_margin 0.1

# Crossing hold
# In the top the divided clocks reach these pins up to about 0.15 ns after clk_core at the fast corner, and in scan
# shift, where the clock muxes bypass the dividers, up to about 0.2 ns before it. The partition's constraints, with
# the three clocks level at the pins, carry neither. Hold repair takes the first on core to link paths and the
# second on link to core paths, on top of the constraints' 0.05 ns of hold uncertainty. Both are set on the
# functional clocks, which name the same paths as the shift mode's one clock.
set crossing_hold_uncertainty {{clk_core clk_bp 0.2} {clk_core clk_cab 0.2} {clk_bp clk_core 0.25} {clk_cab clk_core 0.25}}
set route_setup_margin 0.05
set route_hold_margin 0.05

# Global route
# Metal2 gives up most, since crowding it slows detailed routing, but not in the side channels of the SRAM
# row: the wires that cross the row need their Metal2 tracks there as much as their Metal4 ones.
set layer_adjustments {Metal1 0.15 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set channel_adjustments {Metal2 0.15}

# Clock reports
set clock_report_clocks {clk_core clk_bp clk_cab}
set crossing_clock_pairs {{clk_core clk_bp} {clk_bp clk_core} {clk_core clk_cab} {clk_cab clk_core}}
set partition_masters {}

# Spare cells
# Every register lies within 200 um of each kind of spare, the length of Metal2 to Metal4 that the weakest spare
# (o21ai_1) drives at the slow corner within a tenth of the clock period of output transition. No cluster stands
# in the SRAM row's band, so the side channels get none, nor within 30 um of it, where the wires out of the
# channels fan out: a cluster beside a channel mouth overflowed the global route there. Each kind is a name, a
# cell and a count per cluster.
set spare_reach 200.0
set spare_cluster_width 24.0
set spare_band_clearance 30.0
set spare_cluster {
  inv sg13g2_inv_1 2
  buf sg13g2_buf_2 1
  nand2 sg13g2_nand2_1 2
  nor2 sg13g2_nor2_1 2
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  xor2 sg13g2_xor2_1 1
  mux2 sg13g2_mux2_1 1
  flop sg13g2_dfrbp_1 2
  scan_flop sg13g2_sdfrbp_1 1
}

# ECO
set eco_setup_margin 0.02
set eco_hold_margin 0.03
