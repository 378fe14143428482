# Repeated trunks of the grade's top: the long nets of the crossbar, request, grant, ready and snapshot paths

proc repeater_xy {iterm} {
  set inst [$iterm getInst]
  set box [expr {[[$inst getMaster] isBlock] ? [$iterm getBBox] : [$inst getBBox]}]
  list [db_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [db_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc load_iterms {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc iterm_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The repairs' inverter pairs stay: remove_buffers takes buffers alone, so each inverter's net is judged as any other.
proc is_repair_buffer {inst} {
  expr {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]] && [regexp $::repair_buffer_names [$inst getName]]}
}

# Buffers that the placement and clock tree stages' repairs put on a net and on the nets behind them, and the
# pins that the net reaches through them
proc repair_tree {net} {
  set buffers {}
  set loads {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [load_iterms $current] {
      set inst [$iterm getInst]
      if {[is_repair_buffer $inst]} {
        lappend buffers [$inst getName]
        lappend queue [[$inst findITerm X] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  list $buffers $loads
}

proc span_of {driver loads} {
  lassign [repeater_xy $driver] left bottom
  set right $left
  set top $bottom
  foreach iterm $loads {
    lassign [repeater_xy $iterm] x y
    set left [expr {min($left, $x)}]
    set right [expr {max($right, $x)}]
    set bottom [expr {min($bottom, $y)}]
    set top [expr {max($top, $y)}]
  }
  expr {$right - $left + $top - $bottom}
}

# The length beyond which a repeater pays grows as the driver's resistance falls, so it is taken in proportion
# to the drive strength in the cell's name. A partition's outputs have the partition's port buffers.
proc least_length {driver} {
  set master [[$driver getInst] getMaster]
  set strength $::partition_output_strength
  if {![$master isBlock] && ![regexp {_(\d+)$} [$master getName] -> strength]} {
    set strength 1
  }
  expr {$::repeater_min_length * $strength}
}

proc new_buffer {cell pins location} {
  set name [format "trunk_%d" $::trunk_buffer_count]
  incr ::trunk_buffer_count
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location $location \
    -buffer_name $name -net_name ${name}_net]
  set inst [[ord::get_db_block] findInst [get_full_name $inst]]
  lappend ::trunk_buffers $inst
  return $inst
}

# Loads farther than one spacing from a repeater get the next repeater of the chain, one spacing along
# towards them, on each side.
proc repeat_towards_far_loads {inst} {
  set net [[$inst findITerm X] getNet]
  lassign [repeater_xy [$inst findITerm X]] origin_x origin_y
  set sides {east {} west {}}
  foreach iterm [load_iterms $net] {
    lassign [repeater_xy $iterm] x y
    if {abs($x - $origin_x) + abs($y - $origin_y) > $::repeater_spacing} {
      dict lappend sides [expr {$x > $origin_x ? "east" : "west"}] $iterm
    }
  }
  dict for {side far} $sides {
    if {[llength $far] == 0} {
      continue
    }
    set sum_y 0.0
    set nearest_x [expr {$side eq "east" ? 1e9 : -1e9}]
    foreach iterm $far {
      lassign [repeater_xy $iterm] x y
      set sum_y [expr {$sum_y + $y}]
      set nearest_x [expr {$side eq "east" ? min($nearest_x, $x) : max($nearest_x, $x)}]
    }
    set step [expr {min($::repeater_spacing, abs($nearest_x - $origin_x))}]
    set x [expr {$side eq "east" ? $origin_x + $step : $origin_x - $step}]
    set repeater [new_buffer $::repeater_cell [lmap iterm $far { iterm_pin_name $iterm }] \
      [list $x [expr {$sum_y / [llength $far]}]]]
    repeat_towards_far_loads $repeater
  }
}

# Pins in groups of the fanout limit at most and no wider than reach, by halving each group across its longer side
proc groups_by_place {iterms reach} {
  if {[llength $iterms] <= 1} {
    return [list $iterms]
  }
  set placed [lmap iterm $iterms { concat $iterm [repeater_xy $iterm] }]
  set xs [lmap entry $placed { lindex $entry 1 }]
  set ys [lmap entry $placed { lindex $entry 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] <= $::max_fanout && $width + $height <= $reach} {
    return [list $iterms]
  }
  set ordered [lsort -real -index [expr {$width >= $height ? 1 : 2}] $placed]
  set half [expr {[llength $ordered] / 2}]
  concat [groups_by_place [lmap entry [lrange $ordered 0 [expr {$half - 1}]] { lindex $entry 0 }] $reach] \
    [groups_by_place [lmap entry [lrange $ordered $half end] { lindex $entry 0 }] $reach]
}

# A net over the fanout limit drives its loads through a small buffer in the middle of each close group.
# Where the groups are still too many, stronger buffers take groups of them, however far apart. The chain's
# next repeaters stay on the net itself.
proc split_by_place {inst} {
  set net [[$inst findITerm X] getNet]
  set chain {}
  set others {}
  foreach iterm [load_iterms $net] {
    if {[lsearch -exact $::trunk_buffers [$iterm getInst]] >= 0} {
      lappend chain $iterm
    } else {
      lappend others $iterm
    }
  }
  set room [expr {$::max_fanout - [llength $chain]}]
  set reach $::repeater_group_reach
  set cell $::repeater_group_cell
  while {[llength $others] > $room} {
    set next {}
    foreach group [groups_by_place $others $reach] {
      if {[llength $group] == 1} {
        lappend next [lindex $group 0]
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      foreach iterm $group {
        lassign [repeater_xy $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set buffer [new_buffer $cell [lmap iterm $group { iterm_pin_name $iterm }] \
        [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]]
      lappend next [$buffer findITerm A]
    }
    set others $next
    set reach 1e9
    set cell $::repeater_gate_cell
  }
}

proc build_trunk {driver cell} {
  set net [$driver getNet]
  set location [repeater_xy $driver]
  set root [new_buffer $cell [lmap iterm [load_iterms $net] { iterm_pin_name $iterm }] $location]
  repeat_towards_far_loads $root
  foreach inst [lrange $::trunk_buffers [lsearch -exact $::trunk_buffers $root] end] {
    split_by_place $inst
  }
}

proc build_trunks {} {
  set block [ord::get_db_block]
  set ::trunk_buffer_count 0
  set ::trunk_buffers {}

  # Drivers
  # The partitions' source and request outputs, and every top cell on the way to a partition's
  # destination and ready inputs or to an allocator's registers
  set partition_outputs [get_pins -quiet $::trunk_source_pins]
  set cones [get_fanin -to [get_pins -quiet $::trunk_sink_pins] -only_cells -flat]
  set drivers {}
  foreach pin $partition_outputs {
    lappend drivers [$block findITerm [get_full_name $pin]]
  }
  foreach cell $cones {
    set inst [$block findInst [get_full_name $cell]]
    if {[[$inst getMaster] isBlock] || [is_repair_buffer $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
          && [llength [get_property [get_pins [iterm_pin_name $iterm]] clocks]] == 0} {
        lappend drivers $iterm
      }
    }
  }

  # Nets to repeat
  # A net gets repeaters only where its span is longer than the length at which its driver's own
  # resistance on the wire costs more than a repeater. Its repair buffers then come off.
  set trunks {}
  set removed {}
  foreach driver [lsort -unique $drivers] {
    set net [$driver getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [repair_tree $net] buffers loads
    if {[llength $loads] > 0 && [span_of $driver $loads] >= [least_length $driver]} {
      lappend trunks $driver
      lappend removed {*}$buffers
    }
  }
  # Given no instance, remove_buffers takes out every buffer of the design, the clock trees' too, so the list
  # must be whole and not empty.
  set removed [lsort -unique $removed]
  if {[llength $removed] > 0} {
    set cells [get_cells -quiet $removed]
    if {[llength $cells] != [llength $removed]} {
      error "Trunks: [llength $removed] repair buffers to remove, [llength $cells] found by name"
    }
    remove_buffers $cells
  }

  # Trunks
  # The repairs of the later stages keep the trunks as built: on the global routes they sized roots down to
  # sg13g2_buf_1 and put fanout buffers of their own between a root and its loads.
  foreach driver $trunks {
    set cell [expr {[[[$driver getInst] getMaster] isBlock] ? $::repeater_cell : $::repeater_gate_cell}]
    build_trunk $driver $cell
    [$driver getNet] setDoNotTouch 1
  }
  foreach inst $::trunk_buffers {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
  set counts {}
  foreach inst $::trunk_buffers {
    dict incr counts [[$inst getMaster] getName]
  }
  puts "Trunks: [llength $trunks] of [llength [lsort -unique $drivers]] nets repeated, [llength $removed] repair\
    buffers removed, [llength $::trunk_buffers] repeaters: $counts"
  return $::trunk_buffers
}
