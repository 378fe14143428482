# kuskokwim_xbar floorplan, pins and power grid

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
make_tracks_for_kit
set_routing_layers -signal $signal_layers

# Partitions, four abreast along the south edge, u_pair0 in the west
set partitions {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq "port_pair"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set partition_width [db_microns [[[lindex $partitions 0] getMaster] getWidth]]
set partition_height [db_microns [[[lindex $partitions 0] getMaster] getHeight]]
set x $partition_west
foreach partition $partitions {
  place_macro -macro_name [$partition getName] -location [list $x $partition_south] -orientation R0 -exact
  $partition setPlacementStatus FIRM
  set x [expr {$x + $partition_width + $partition_gap}]
}
# The channels between and beside the partitions are left to wires: no rows there.
cut_rows -halo_width_x [expr {$partition_gap / 2}] -halo_width_y $partition_halo
set north_bottom [expr {$partition_south + $partition_height + $partition_halo}]
set north_top [expr {$die_height - $core_margin_y}]
puts [format "North region: %.1f um high" [expr {$north_top - $north_bottom}]]

# Pins
# The clock pin goes into a 40 um slot at the middle of the north edge, nearly equal in distance from the four partitions.
# The PHY pins of each port lie below the span of the same port's pins on its partition.
set middle [expr {$die_width / 2}]
place_pin_group top [expr {$middle - 600}] [expr {$middle - 40}] {paddr* psel penable pwrite pwdata* pstrb* pprot* prdata* pready pslverr pclk presetn}
place_pin_group top [expr {$middle + 40}] [expr {$middle + 600}] {rst_n scan_mode scan_en scan_in* scan_out*}
place_pin_group top [expr {$middle - 20}] [expr {$middle + 20}] {clk_core}
set index 0
foreach partition $partitions {
  foreach port {bp cab} {
    set left $die_width
    set right 0.0
    foreach iterm [$partition getITerms] {
      if {[regexp "^${port}_(rx|tx)_" [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        set left [expr {min($left, [db_microns [$box xMin]])}]
        set right [expr {max($right, [db_microns [$box xMax]])}]
      }
    }
    place_pin_group bottom $left $right [list ${port}${index}_rx_* ${port}${index}_tx_* ${port}${index}_clk]
  }
  incr index
}
place_pins_by_side

# Scan flops
# The flow's scan swap makes each flop anew, outside any group, so the groups below would keep their own
# registers out of their regions. The top therefore swaps its flops before the groups are formed.
source flow/common/scan.tcl
puts "Scan: [swap_scan_flops] flops swapped for scan flops"

# Groups of cells
# The clock generator stays at the clock pin. Each crossbar slice, with its allocator, lies in a
# band above the partition whose destination ports it drives, across the channels beside it, so that
# no strip of free rows is left between two slices. The APB block takes the middle of the north edge;
# the counters and the logic that the slices share fill the rest.
set clock_muxes {}
foreach cell [get_cells -filter "ref_name =~ sg13g2_mux2_*"] {
  if {[llength [get_property [get_pins -of_objects $cell -filter "direction == output"] clocks]] > 0} {
    lappend clock_muxes $cell
  }
}
set clock_gen_cells [lmap cell [get_fanin -to [get_pins -of_objects $clock_muxes -filter "direction == output"] -only_cells] {
  get_full_name $cell
}]
place_cell_group clock_gen $clock_gen_cells \
  [list [expr {$middle - 60}] [expr {$north_top - 60}] [expr {$middle + 60}] $north_top]

set slice_cells {}
set index 0
foreach partition $partitions {
  set destination [get_pins -of_objects [get_cells [$partition getName]] -filter "direction == input && (name =~ bp_dst_* || name =~ cab_dst_*)"]
  foreach cell [get_fanin -to $destination -only_cells] {
    dict lappend slice_cells [get_full_name $cell] $index
  }
  incr index
}
set index 0
foreach partition $partitions {
  set own {}
  dict for {name owners} $slice_cells {
    if {$owners eq [list $index]} {
      lappend own $name
    }
  }
  set box [$partition getBBox]
  place_cell_group slice$index $own [list [expr {[db_microns [$box xMin]] - $partition_gap / 2}] \
    [expr {$north_bottom + $slice_gap}] [expr {[db_microns [$box xMax]] + $partition_gap / 2}] \
    [expr {$north_bottom + $slice_gap + $slice_height}]]
  incr index
}

set apb_cells [lmap cell [concat \
  [get_fanout -from [get_ports {paddr* psel penable pwrite pwdata* pstrb*}] -only_cells] \
  [get_fanin -to [get_ports {prdata* pready pslverr}] -only_cells]] {
  get_full_name $cell
}]
set apb_area 0.0
foreach name $apb_cells {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst ne "NULL"} {
    set master [$inst getMaster]
    set apb_area [expr {$apb_area + [db_microns [$master getWidth]] * [db_microns [$master getHeight]]}]
  }
}
set apb_height [expr {$apb_area / ($placement_density * $apb_width)}]
puts [format "APB region: %.0f um2 of cells, %.1f um high" $apb_area $apb_height]
place_cell_group apb $apb_cells [list [expr {$middle - $apb_width / 2}] [expr {$north_top - 60 - $apb_height}] \
  [expr {$middle + $apb_width / 2}] [expr {$north_top - 60}]]

# Power grid
# TopMetal1 straps cover the north region, the channels and the south strip. They take the width,
# pitch and place of the partitions' full-height TopMetal1 supply pins, which run to the partitions'
# edges, so each strap meets a pin end to end.
set strap_width 0.0
set strap_centres {}
foreach mterm [[[lindex $partitions 0] getMaster] getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[[$box getTechLayer] getName] eq $supply_pin_layer \
          && [db_microns [expr {[$box yMax] - [$box yMin]}]] > 0.9 * $partition_height} {
        lappend strap_centres [list [db_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [$mterm getSigType]]
        set strap_width [db_microns [expr {[$box xMax] - [$box xMin]}]]
      }
    }
  }
}
set strap_centres [lsort -real -index 0 $strap_centres]
set strap_pitch [expr {2 * ([lindex $strap_centres 1 0] - [lindex $strap_centres 0 0])}]
set first_strap [expr {$partition_west + [lindex $strap_centres 0 0] - $core_margin_x}]
set strap_offset [expr {fmod($first_strap, $strap_pitch)}]
set first_net [expr {[lindex $strap_centres 0 1] eq "POWER" ? "POWER" : "GROUND"}]
if {fmod($first_strap, $strap_pitch) >= $strap_pitch / 2} {
  set strap_offset [expr {$strap_offset - $strap_pitch / 2}]
  set first_net [expr {$first_net eq "POWER" ? "GROUND" : "POWER"}]
}
puts [format "Straps: TopMetal1 %.2f um wide every %.2f um, first %s at %.2f um from the core edge" \
  $strap_width $strap_pitch $first_net $strap_offset]

connect_supplies
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with $first_net
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch -offset $strap_offset \
  -extend_to_boundary

# A VDD and VSS pair down each channel joins the north region to the south strip.
set channel_spacing [expr {$partition_gap - 2 * $strap_width - 2 * 3.4}]
set channel_offset [expr {$partition_west + $partition_width + 3.4 + $strap_width / 2 - $core_margin_x}]
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -spacing $channel_spacing \
  -pitch [expr {$partition_width + $partition_gap}] -offset $channel_offset \
  -number_of_straps [expr {[llength $partitions] - 1}] -starts_with GROUND -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
pdngen

# The grid keeps its straps a spacing away from the partitions; each strap end is joined to the
# partition pin below or above it.
set reach [dbu 10.0]
foreach net_name {VDD VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach swire [$net getSWires] {
    foreach strap [$swire getWires] {
      if {[$strap isVia] || [[$strap getTechLayer] getName] ne $supply_pin_layer} {
        continue
      }
      foreach partition $partitions {
        set box [$partition getBBox]
        if {[$strap xMin] < [$box xMin] || [$strap xMax] > [$box xMax]} {
          continue
        }
        set gap_above [expr {[$strap yMin] - [$box yMax]}]
        set gap_below [expr {[$box yMin] - [$strap yMax]}]
        if {$gap_above > 0 && $gap_above < $reach} {
          odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] [$box yMax] [$strap xMax] [$strap yMin] STRIPE
        } elseif {$gap_below > 0 && $gap_below < $reach} {
          odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] [$strap yMax] [$strap xMax] [$box yMin] STRIPE
        }
      }
    }
  }
}
