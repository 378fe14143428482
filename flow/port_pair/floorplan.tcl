# port_pair floorplan, pins and power grid

# Outline check
# The outline is fixed in the settings. The synthesized area, with scan flops and the growth allowance, is
# only compared with it here, so that a netlist that no longer fits at the planned utilization is seen.
set scan_growth 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set scan_master [scan_twin [[$inst getMaster] getName]]
  if {$scan_master ne ""} {
    set plain [$inst getMaster]
    set scan [[ord::get_db] findMaster $scan_master]
    set scan_growth [expr {$scan_growth + [db_microns [$scan getWidth]] * [db_microns [$scan getHeight]] \
                                       - [db_microns [$plain getWidth]] * [db_microns [$plain getHeight]]}]
  }
}
set cell_area [expr {([standard_cell_area] + $scan_growth) * $routing_growth}]

# The SRAMs stand back to back in one row, a row apart, which keeps one halo around both.
set srams [macro_instances]
set row_sram_height 0.0
foreach sram $srams {
  set row_sram_width [db_microns [[$sram getMaster] getWidth]]
  set row_sram_height [expr {$row_sram_height + [db_microns [[$sram getMaster] getHeight]]}]
}
set keepout_area [expr {($row_sram_width + 2 * $macro_halo) * ($row_sram_height + $sram_gap + 2 * $macro_halo)}]

set row_height 3.78
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
set expected_utilization [expr {$cell_area / ($core_width * $core_height - $keepout_area)}]
puts [format "Outline: die %.2f x %.2f um, cell area %.0f um2 with scan and growth, keep-outs %.0f um2, %.1f%% expected at routing" \
  $die_width $die_height $cell_area $keepout_area [expr {100.0 * $expected_utilization}]]
if {abs($expected_utilization - $target_utilization) > 0.04} {
  puts "Warning: expected utilization is more than 4 points from the target"
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_tracks_for_kit
set_routing_layers -signal $signal_layers

# SRAM row
# The two slack buffers sit back to back across the middle with their pin edges facing outward:
# the backplane buffer below with its pins south (N), the cable buffer above with its pins north (FS).
set sram_for_clock {}
foreach sram $srams {
  set write_clock [get_property [get_pins [$sram getName]/A_CLK] clocks]
  dict set sram_for_clock [get_name $write_clock] $sram
}
set bp_sram [dict get $sram_for_clock clk_bp]
set cab_sram [dict get $sram_for_clock clk_cab]

set sram_width [db_microns [[$bp_sram getMaster] getWidth]]
set sram_height [db_microns [[$bp_sram getMaster] getHeight]]
set site_width 0.48
set sram_x [expr {$core_margin_x + round(($core_width - $sram_width) / 2 / $site_width) * $site_width}]
set sram_y [expr {$core_margin_y + round(($core_height / 2 - $sram_height) / $row_height) * $row_height}]
place_macro -macro_name [$bp_sram getName] -location [list $sram_x $sram_y] -orientation R0 -exact
place_macro -macro_name [$cab_sram getName] -location [list $sram_x [expr {$sram_y + $sram_height + $sram_gap}]] \
  -orientation MX -exact
foreach sram $srams {
  $sram setPlacementStatus FIRM
  $sram setHalo [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo] [dbu $macro_halo]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Side channels
# About 180 signals pass the SRAM row through the two side channels, so cells there are held sparse.
set row_bottom [expr {$sram_y - $macro_halo}]
set row_top [expr {$sram_y + 2 * $sram_height + $sram_gap + $macro_halo}]
create_blockage -region [list $core_margin_x $row_bottom [expr {$sram_x - $macro_halo}] $row_top] -max_density 30
create_blockage -region [list [expr {$sram_x + $sram_width + $macro_halo}] $row_bottom \
  [expr {$die_width - $core_margin_x}] $row_top] -max_density 30

# Pins
# PHY pins face the link PHYs on the south edge, the crossbar side and the block controls face north.
# The backplane port takes the west half of each edge and the cable port the east half.
set half [expr {$die_width / 2}]
set third [expr {$die_width / 3}]
place_pin_group bottom 0 $half {bp_rx_* bp_tx_*}
place_pin_group bottom $half $die_width {cab_rx_* cab_tx_*}
place_pin_group top 0 $third {bp_src_* bp_req_* bp_ready bp_dst_* bp_cfg_* bp_event*}
place_pin_group top $third [expr {2 * $third}] {clk_core clk_bp clk_cab rst_n scan_mode scan_en scan_in* scan_out*}
place_pin_group top [expr {2 * $third}] $die_width {cab_src_* cab_req_* cab_ready cab_dst_* cab_cfg_* cab_event*}
place_pins_by_side

# Power grid
# Metal1 rails join the TopMetal1 straps, which are the supply pins of the partition. The SRAMs'
# supplies come up on Metal4 across the macro, and Metal5 straps cross them. The strap pitch of 82 um
# divides the partitions' pitch in the top (820 um), so the top's straps line up with these pins; the
# straps run to the die edge, where the top's straps meet them. The first strap stands 10.5 um from
# the west edge, which keeps every strap out of the top's 20 um channels, where the top runs a
# VDD and VSS pair of its own.
connect_supplies
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 82.0 -offset [expr {10.5 - $core_margin_x}] \
  -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# The VDD! pins run only 47 um up the macro, so the Metal5 pitch stays below that.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_2P_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen
