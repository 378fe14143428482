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
# The crossbar muxes of the outer slices draw toward the middle of the block. At 0.55 they bunched at the
# outer partitions' inner corners, where every source stream of those partitions passes, and the global route
# there ran short of tracks; at 0.3 cells spilled into the south strip.
set placement_density 0.35

# Crossbar slices and the APB block
# A region keeps out every cell outside its group. Flush with the partitions, the slice regions pushed the
# top's cells at the partition pins, the buffers of the source streams above all, into the partitions'
# outlines, and legalizing then put them in the south strip. So the slices start 40 um up and still end
# 200 um up, the height that the source streams need where they reach the muxes. The APB region is 1,000 um
# wide and as high as its cells need at the placement density, which keeps it clear of the clock trunks.
set slice_gap 40.0
set slice_height 160.0
set apb_width 1000.0

# Scan
set scan_chain_bits {16 17}

# Clock tree
# The top's own registers get a tree from the tree builder, with Liberty's fanout limit of 8 on its
# clusters. The trunks to the partitions are built here from the strongest buffer, one every 1,000 um at most,
# and padded with small buffers, which track the trees' own cells over the corners better than delay cells do.
# They run east to west just above the crossbar slices, out of the slices' own wiring next to the partitions,
# and the router takes them to Metal5. On Metal5 a stage of 400 um cost the buffer's own delay, about 0.12 ns at
# the slow corner, for little wire delay, and a repeater every 400 um made the outer partitions' branches, which
# set every other branch's padding, 0.26 ns later than one every 1,000 um.
set cts_cluster_size 8
set cts_buffer_distance 400.0
set cts_max_skew 0.1
set trunk_cell sg13g2_buf_16
set trunk_height [expr {$slice_gap + $slice_height + 20.0}]
set trunk_repeater_distance 1000.0
set clock_pad_cell sg13g2_buf_2
set clock_pad_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set partition_master port_pair
set insertion_target 3.5

# Timing repair
# The global route stage's estimates read the request paths from the partitions into the allocators about 0.26 ns
# better than the sign-off's extraction at the slow corner (+0.25 ns against -0.010 ns on the layout of runs/16), and
# the ECO after detailed routing only sizes, which could not make up the difference. So that stage, where repair
# still buffers, keeps 0.35 ns in hand.
set setup_margin 0.1
set hold_margin 0.1
set route_setup_margin 0.35
set route_hold_margin 0.05

# Global route
# Metal3 keeps more of its tracks than in a partition. The top routes no signal on Metal1, so Metal3 and
# Metal5 carry all its east-west wiring, the crossbar's source streams above all. At 0.5, and again at 0.4 after
# the partition shrank, a gcell edge in the crossbar slices was a track short, while the detailed router cleared its
# first pass's 65 markers in two passes at 0.4, so 0.3 still leaves it room.
set layer_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}

# Clock reports
set clock_report_clocks {clk_core pclk}
set crossing_clock_pairs {}
set partition_masters [list $partition_master]

# Spare cells
# Every register lies within 200 um of each kind of spare, the length of Metal2 to Metal4 that the weakest spare
# (o21ai_1) drives at the slow corner within a tenth of the clock period of output transition. Clusters stand
# in the north region only, clear of the partitions, whose own spares serve them. Each kind is a name, a cell and
# a count per cluster. A changed register value takes an XOR gate near its register, and the reach must still hold
# for the spares left, so each cluster holds two.
set spare_reach 200.0
set spare_cluster_width 24.0
set spare_band_clearance 0.0
set spare_cluster {
  inv sg13g2_inv_1 1
  buf sg13g2_buf_2 1
  nand2 sg13g2_nand2_1 1
  nor2 sg13g2_nor2_1 1
  a21oi sg13g2_a21oi_1 1
  o21ai sg13g2_o21ai_1 1
  xor2 sg13g2_xor2_1 2
  mux2 sg13g2_mux2_1 1
  flop sg13g2_dfrbp_1 1
  scan_flop sg13g2_sdfrbp_1 1
}

# ECO
# The ECO times setup at the slow corner on that corner's parasitics, as the sign-off does
# (flow/common/eco_slow_setup.tcl). Its snapshot path from pclk to clk_core, under its 7.0 ns bound, read +0.004 ns
# in the ECO's nominal timing and -0.281 ns in the sign-off on the layout of runs/16. It repairs to 0.3 ns, which
# also covers what the metal fill's coupling took from the grade's snapshot paths (0.245 ns, runs/13).
set eco_setup_margin 0.3
set eco_hold_margin 0.03
