# kuskokwim_xbar clock trees
# clk_core, clk_bp and clk_cab each run as a trunk from their bypass mux in clock_gen to the four partitions,
# side by side with the same cells at the same places. A trunk splits once above the middle of the block, and
# each arm serves the near partition on its way to the far one. The forwarded clocks branch off above each
# partition and run down the channel beside it to the south strip. The tree builder clocks the top's own
# registers. Padding then brings every branch to the latest one: the partitions' registers by their timing
# view, the forwarded clock pins and the top's registers.

set block [ord::get_db_block]
set row_height [db_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set partitions {}
foreach inst [macro_instances] {
  if {[[$inst getMaster] getName] eq $partition_master} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]
set clock_names {clk_core clk_bp clk_cab}
set forwarded {clk_bp bp clk_cab cab}

# Cells pushed into the south strip
# Global placement can push a cell of the north region through a partition's outline, and legalizing then
# drops it into the south strip, so that its nets run down a channel and back. Only the port buffers and the
# cells that drive or load them belong there; every other cell goes back to the middle of the pins that it
# connects to, before the trees are built.
set strip_top [dbu $partition_south]
set north_bottom 0.0
foreach partition $partitions {
  set north_bottom [expr {max($north_bottom, [db_microns [[$partition getBBox] yMax]] + $partition_halo)}]
}
set port_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [[$bterm getBBox] yMax] > $strip_top} {
    continue
  }
  foreach iterm [$net getITerms] {
    set buffer [$iterm getInst]
    if {[[$buffer getMaster] isBlock]} {
      continue
    }
    foreach buffer_iterm [$buffer getITerms] {
      set buffer_net [$buffer_iterm getNet]
      if {$buffer_net ne "NULL" && ![$buffer_net isSpecial]} {
        foreach neighbour [$buffer_net getITerms] {
          dict set port_cells [[$neighbour getInst] getName] 1
        }
      }
    }
  }
}
set strays {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getBBox] yMax] <= $strip_top \
      && ![dict exists $port_cells [$inst getName]]} {
    dict set strays [$inst getName] 1
  }
}
set strays_found [dict size $strays]

# A cell tied only to other such cells follows once they have moved.
for {set pass 0} {$pass < 10 && [dict size $strays] > 0} {incr pass} {
  foreach name [dict keys $strays] {
    set inst [$block findInst $name]
    set boxes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {![dict exists $strays [[$other getInst] getName]]} {
          lappend boxes [$other getBBox]
        }
      }
      foreach bterm [$net getBTerms] {
        lappend boxes [$bterm getBBox]
      }
    }
    if {[llength $boxes] == 0} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach box $boxes {
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $boxes]}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $boxes]}]
    }
    $inst setLocation [expr {round($x)}] [expr {round(max($y, [dbu $north_bottom]))}]
    $inst setPlacementStatus PLACED
    dict unset strays $name
  }
}
detailed_placement
puts "South strip: $strays_found cells moved back to the north region, [dict size $strays] left"

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_centre {pin} {
  set box [[[ord::get_db_block] findITerm $pin] getBBox]
  list [db_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [db_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Trunk loads: partition clock pins and the buffers of the forwarded clock pins
foreach clock_name $clock_names {
  dict set trunk_loads $clock_name {}
  set root_net [[[lindex $partitions 0] findITerm $clock_name] getNet]
  dict set trunk_roots $clock_name [pin_name [net_driver_of $root_net]]
  set index 0
  foreach partition $partitions {
    set loads [list [$partition getName]/$clock_name]
    if {[dict exists $forwarded $clock_name]} {
      # The pin's buffers, back to the one on the trunk
      set port [$block findBTerm [dict get $forwarded $clock_name]${index}_clk]
      set buffer_input [[[net_driver_of [$port getNet]] getInst] findITerm A]
      while {[$buffer_input getNet] ne $root_net} {
        set driver [net_driver_of [$buffer_input getNet]]
        if {![string match "*dbITerm*" $driver] || [[$driver getInst] findITerm A] eq "NULL"} {
          error "the buffers of [$port getName] do not lead back to the trunk of $clock_name"
        }
        set buffer_input [[$driver getInst] findITerm A]
      }
      lappend loads [pin_name $buffer_input]
      dict set forwarded_loads $clock_name $index [pin_name $buffer_input]
    }
    dict set partition_loads $clock_name $index $loads
    dict lappend trunk_loads $clock_name {*}$loads
    incr index
  }
}

# Held off during the tree builder: the trunk loads, and everything on the clock pin's own net but the core
# path's delay cell. Otherwise the builder balances the dividers and the scan inputs of the muxes with the
# registers behind them. The builder must not copy the muxes either, since the copies would miss the held
# scan inputs.
set held {}
foreach clock_name $clock_names {
  foreach pin [dict get $trunk_loads $clock_name] {
    set iterm [$block findITerm $pin]
    lappend held [list $pin [net_driver_of [$iterm getNet]]]
  }
}
set core_pin_net [[$block findBTerm clk_core] getNet]
foreach iterm [$core_pin_net getITerms] {
  if {[clock_pass_input [[[$iterm getInst] getMaster] getName]] eq ""} {
    lappend held [list [pin_name $iterm] [$block findBTerm clk_core]]
  }
}
foreach hold $held {
  [$block findITerm [lindex $hold 0]] disconnect
}

clock_tree_synthesis -sink_clustering_size $cts_cluster_size -distance_between_buffers $cts_buffer_distance \
  -max_skew $cts_max_skew -no_gate_clones

foreach hold $held {
  lassign $hold pin driver
  set net [$driver getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [string map {/ _} [pin_name $driver]]]
    $driver connect $net
  }
  [$block findITerm $pin] connect $net
}

# Each clock pin drives one buffer, so the pin sees a single light load. The test muxes' inputs from the
# clk_core pin share a buffer of their own, which keeps that buffer's fanout within 8 and delays all four
# shift clocks alike.
set input_buffers {}
foreach port_name {clk_core pclk} {
  lassign [pin_centre [pin_name [lindex [[[$block findBTerm $port_name] getNet] getITerms] 0]]] x y
  set buffer [insert_buffer -buffer_cell $trunk_cell -net [[[$block findBTerm $port_name] getNet] getName] \
    -location [list $x $y] -buffer_name ${port_name}_input -net_name ${port_name}_input]
  lappend input_buffers [get_full_name $buffer]
}
set scan_clock_inputs {}
foreach iterm [[[[$block findInst [lindex $input_buffers 0]] findITerm X] getNet] getITerms] {
  if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "A1"} {
    lappend scan_clock_inputs [pin_name $iterm]
  }
}
lassign [pin_centre [lindex $scan_clock_inputs 0]] x y
lappend input_buffers [get_full_name [insert_buffer -buffer_cell $trunk_cell -load_pins [get_pins $scan_clock_inputs] \
  -location [list $x $y] -buffer_name clk_core_scan -net_name clk_core_scan]]
set_dont_touch [get_cells $input_buffers]

# Trunks
set core [$block getCoreArea]
set middle [db_microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set partition_top 0.0
foreach partition $partitions {
  set partition_top [expr {max($partition_top, [db_microns [[$partition getBBox] yMax]])}]
}
set leaf_row [expr {$partition_top + $partition_halo + 2 * $row_height}]
set trunk_bottom [expr {$partition_top + $partition_halo + $trunk_height}]
set south_row [expr {[db_microns [$core yMin]] + $row_height / 2}]

# Trunk buffers are kept out of later repairs once the padding is in.
set trunk_buffers {}
proc trunk_buffer {loads x y name} {
  set buffer [insert_buffer -buffer_cell $::trunk_cell -load_pins [get_pins $loads] -location [list $x $y] \
    -buffer_name $name -net_name $name]
  lappend ::trunk_buffers [get_full_name $buffer]
  return $buffer
}

# Repeaters between two points of a trunk, so that no stretch is longer than the repeater distance
proc trunk_repeaters {loads from_x to_x y name} {
  set count [expr {int(ceil(abs($to_x - $from_x) / $::trunk_repeater_distance)) - 1}]
  for {set step 1} {$step <= $count} {incr step} {
    trunk_buffer $loads [expr {$from_x + $step * ($to_x - $from_x) / ($count + 1)}] $y ${name}_$step
  }
}

set lane 0
foreach clock_name $clock_names {
  set y [expr {$trunk_bottom + 2 * $lane * $row_height}]
  lassign [pin_centre [dict get $trunk_roots $clock_name]] root_x root_y
  dict set trunk_root_buffers $clock_name \
    [get_full_name [trunk_buffer [dict get $trunk_loads $clock_name] $root_x $root_y ${clock_name}_trunk_root]]
  trunk_buffer [dict get $trunk_loads $clock_name] $middle $y ${clock_name}_trunk_split

  # West arm nearest first, then the east arm
  set west {}
  set east {}
  set index 0
  foreach partition $partitions {
    set centre [db_microns [expr {([[$partition getBBox] xMin] + [[$partition getBBox] xMax]) / 2}]]
    if {$centre < $middle} {
      set west [linsert $west 0 $index]
    } else {
      lappend east $index
    }
    incr index
  }
  foreach arm [list $west $east] {
    set x $middle
    set remaining {}
    foreach index $arm {
      lappend remaining {*}[dict get $partition_loads $clock_name $index]
    }
    foreach index $arm {
      set partition [lindex $partitions $index]
      set pin [$partition getName]/$clock_name
      lassign [pin_centre $pin] pin_x pin_y
      trunk_repeaters $remaining $x $pin_x $y ${clock_name}_trunk_$index
      trunk_buffer $remaining $pin_x $y ${clock_name}_tap_$index
      dict set leaf_buffers $clock_name $index \
        [get_full_name [trunk_buffer [list $pin] $pin_x $leaf_row ${clock_name}_leaf_$index]]

      # Forwarded clock: down the channel on the side of the port's pins
      if {[dict exists $forwarded $clock_name]} {
        set box [$partition getBBox]
        if {$clock_name eq "clk_bp"} {
          set channel_x [expr {[db_microns [$box xMin]] - $partition_gap / 2}]
        } else {
          set channel_x [expr {[db_microns [$box xMax]] + $partition_gap / 2}]
        }
        set channel_x [expr {min(max($channel_x, [db_microns [$core xMin]]), [db_microns [$core xMax]])}]
        set load [dict get $forwarded_loads $clock_name $index]
        dict set forward_buffers $clock_name $index \
          [get_full_name [trunk_buffer [list $load] $channel_x $y ${clock_name}_forward_top_$index]]
        trunk_buffer [list $load] $channel_x $south_row ${clock_name}_forward_bottom_$index
      }
      set remaining [lrange $remaining [llength [dict get $partition_loads $clock_name $index]] end]
      set x $pin_x
    }
  }
  incr lane
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Branches to pad: the top's registers, the partitions' registers and the forwarded clock pins. A partition's
# branch ends at its pin, and its registers lie behind it by the view's latency and the difference that the
# partition's flow writes beside the view, which together give their mean.
set partition_view [lsearch -inline -glob $::env(LIBS_slow) *${partition_master}_slow.lib]
proc internal_latency {pin_name clock_name} {
  partition_clock_latency $::partition_view $clock_name [get_property [get_pins $pin_name] slew_max_rise]
}

set register_sinks {}
foreach pin [clock_sinks clk_core $partition_masters] {
  set driver [net_driver_of [[$block findITerm [get_full_name $pin]] getNet]]
  if {[string match "*dbITerm*" $driver] && [[$driver getInst] getName] ni $input_buffers} {
    lappend register_sinks $pin
  }
}
set register_roots {}
foreach iterm [[[$block findITerm [dict get $trunk_roots clk_core]] getNet] getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ne [dict get $trunk_root_buffers clk_core]} {
    lappend register_roots [pin_name $iterm]
  }
}
set branches [list [list clk_core_registers $register_roots $register_sinks {}]]
foreach clock_name $clock_names {
  set index 0
  foreach partition $partitions {
    set pin [$partition getName]/$clock_name
    lappend branches [list ${clock_name}_leaf_$index [list [dict get $leaf_buffers $clock_name $index]/A] \
      [list [get_pins $pin]] [list $pin $clock_name]]
    incr index
  }
}
dict for {clock_name port} $forwarded {
  for {set index 0} {$index < [llength $partitions]} {incr index} {
    lappend branches [list ${clock_name}_forward_$index [list [dict get $forward_buffers $clock_name $index]/A] \
      [list [get_ports ${port}${index}_clk]] {}]
  }
}

# The pclk tree is padded to the same arrival. In the shift mode clk_core drives it through the APB clock mux, and
# its registers then shift and capture beside the others.
set apb_mux_output {}
foreach iterm [[[[$block findInst [lindex $input_buffers 1]] findITerm X] getNet] getITerms] {
  if {[string match sg13g2_mux2_* [[[$iterm getInst] getMaster] getName]]} {
    set apb_mux_output [[$iterm getInst] findITerm X]
  }
}
if {$apb_mux_output eq ""} {
  error "the pclk input buffer drives no clock mux"
}
set apb_loads {}
foreach iterm [[$apb_mux_output getNet] getITerms] {
  if {![$iterm isOutputSignal]} {
    lappend apb_loads [pin_name $iterm]
  }
}
lappend branches [list pclk_registers $apb_loads [clock_sinks pclk] {}]

proc branch_latency {branch} {
  lassign $branch name loads sinks view_pin
  set latency [mean_clock_arrival_of $sinks]
  if {[llength $view_pin] > 0} {
    set latency [expr {$latency + [internal_latency {*}$view_pin]}]
  }
  return $latency
}

# Padding, twice: the second pass mends what legalizing the first pass's buffers changed. The target is the
# latest branch that needs no padding.
set target 0.0
foreach pass {1 2} {
  foreach branch $branches {
    set name [lindex $branch 0]
    dict set latencies $name [branch_latency $branch]
    if {![dict exists $clock_pads ${name}_pad] || [llength [dict get $clock_pads ${name}_pad]] == 0} {
      set target [expr {max($target, [dict get $latencies $name])}]
    }
  }
  puts [format "Clock tree, padding pass %d: latest branch at %.3f ns" $pass $target]
  foreach branch $branches {
    lassign $branch name loads sinks view_pin
    set offset [expr {[llength $view_pin] > 0 ? [internal_latency {*}$view_pin] : 0.0}]
    lassign [pad_clock_branch $loads $sinks [expr {$target - $offset}] $clock_pad_cell $clock_pad_sizes \
      ${name}_pad] added latency
    puts [format "  %-24s %.3f ns before, %2d padding buffers, %.3f ns" $name [dict get $latencies $name] \
      $added [expr {$latency + $offset}]]
  }
  detailed_placement
  estimate_parasitics -placement
}
if {$target > $insertion_target} {
  puts [format "Warning: the clock branches meet at %.3f ns, later than the insertion target of %.3f ns" \
    $target $insertion_target]
}
keep_clock_pads
set_dont_touch [get_cells $trunk_buffers]
