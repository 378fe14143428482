# Placed design and flow settings against the floorplan and scan targets of the specification
# Run in openroad with LEVEL, CHECK_DEF, TECH_LEF and CELL_LEFS in the environment.

set level $::env(LEVEL)

# Targets of the specification
set targets {
  port_pair {
    utilization 0.52
    utilization_below 0.08
    utilization_above 0.02
    sram_halo 10.0
    side_channel 48.0
    side_channel_tolerance 4.0
    top_signal_layer Metal5
    supply_pin_layer TopMetal1
    chains 4
    chain_spread 0.05
    sram_orientations {clk_bp R0 clk_cab MX}
  }
  kuskokwim_xbar {
    top_signal_layer TopMetal1
    supply_pin_layer TopMetal1
    chains 2
    chain_spread 0.05
    partition_south_margin 20.0
    partition_edge_margin 10.0
    max_channel 30.0
  }
}
# The 6.5 ns grade keeps the base's floorplan
dict set targets port_pair_6p5 [dict get $targets port_pair]
dict set targets kuskokwim_xbar_6p5 [dict get $targets kuskokwim_xbar]
set target [dict get $targets $level]

# Settings of the flow
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
source $flow_dir/$level/setup.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  expr {$value / $::microns}
}

proc is_macro {inst} {
  [$inst getMaster] isBlock
}

proc driver_of {net} {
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

# Follows buffers and inverters back to the first other driver
proc source_of {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
      return $driver
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc clock_source_name {net} {
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv|dlygate4sd\d)_} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_s?lgcp_} $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [$net getName]
    }
  }
  return ""
}

# Settings
verdict "routing layers" [expr {[lindex [split $signal_layers -] 1] eq [dict get $target top_signal_layer]}] \
  "flow routes signals on $signal_layers, the specification allows up to [dict get $target top_signal_layer]"
verdict "supply pin layer" [expr {$supply_pin_layer eq [dict get $target supply_pin_layer]}] \
  "flow puts supply pins on $supply_pin_layer"
verdict "chain count setting" [expr {[llength $scan_chain_bits] == [dict get $target chains]}] \
  "flow stitches [llength $scan_chain_bits] chains on scan bits $scan_chain_bits"
if {[dict exists $target utilization]} {
  verdict "utilization setting" [expr {abs($target_utilization - [dict get $target utilization]) < 1e-6}] \
    "flow sizes the core for [expr {$target_utilization * 100}]% at routing"
  verdict "halo setting" [expr {$macro_halo >= [dict get $target sram_halo]}] "flow keeps ${macro_halo} um around SRAMs"
}

# Pins on the allowed layers
set top_level [[$tech findLayer [dict get $target top_signal_layer]] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
verdict "signal pin layers" [expr {[llength $high_pins] == 0}] \
  "[llength $high_pins] signal pins above [dict get $target top_signal_layer] [lrange $high_pins 0 4]"
set high_wires 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
verdict "signal wire layers" [expr {$high_wires == 0}] "$high_wires signal wire shapes above [dict get $target top_signal_layer]"
set supply_pin_layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        dict set supply_pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
}
verdict "supply pins" [expr {[dict keys $supply_pin_layers] eq [list [dict get $target supply_pin_layer]]}] \
  "supply pins on [dict keys $supply_pin_layers]"

# Pin sides
set die [$block getDieArea]
proc pin_side {bterm} {
  set die [$::block getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMin] <= [$die yMin]} {
    return south
  } elseif {[$box yMax] >= [$die yMax]} {
    return north
  } elseif {[$box xMin] <= [$die xMin]} {
    return west
  } elseif {[$box xMax] >= [$die xMax]} {
    return east
  }
  return inside
}

proc pin_x {bterm} {
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  expr {([$box xMin] + [$box xMax]) / 2}
}

if {$level eq "port_pair"} {
  set south_pattern {^(bp|cab)_(rx|tx)_}
} else {
  set south_pattern {^(bp|cab)[0-3]_(rx_|tx_|clk$)}
}
set wrong_side {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
    continue
  }
  set expected [expr {[regexp $south_pattern [$bterm getName]] ? "south" : "north"}]
  set side [pin_side $bterm]
  if {$side ne $expected} {
    lappend wrong_side "[$bterm getName] $side"
  }
}
verdict "pin sides" [expr {[llength $wrong_side] == 0 && [llength $unplaced] == 0}] \
  "PHY pins south, all others north: [llength $wrong_side] on the wrong side [lrange $wrong_side 0 5], [llength $unplaced] unplaced"

# SRAMs of the partition
if {$level eq "port_pair"} {
  set core [$block getCoreArea]
  set srams {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst]} {
      dict set srams [clock_source_name [[$inst findITerm A_CLK] getNet]] $inst
    }
  }
  verdict "SRAM count" [expr {[dict size $srams] == 2}] "SRAMs written on [dict keys $srams]"

  set planned [dict get $target sram_orientations]
  foreach clock [dict keys $planned] {
    if {![dict exists $srams $clock]} {
      verdict "SRAM on $clock" 0 "no SRAM is written on $clock"
      continue
    }
    set sram [dict get $srams $clock]
    set orient [$sram getOrient]
    verdict "orientation of [$sram getName]" \
      [expr {$orient in {R0 MX R180 MY} && $orient eq [dict get $planned $clock]}] \
      "$orient (DEF [dict get {R0 N MX FS R180 S MY FN R90 W R270 E MXR90 FW MYR90 FE} $orient]), planned [dict get $planned $clock]"
  }

  # Pin edges face away from the row, the backplane SRAM below the cable SRAM
  if {[dict exists $srams clk_bp] && [dict exists $srams clk_cab]} {
    set lower [dict get $srams clk_bp]
    set upper [dict get $srams clk_cab]
    set lower_box [$lower getBBox]
    set upper_box [$upper getBBox]
    verdict "SRAM row" [expr {[$lower_box yMax] <= [$upper_box yMin] + 1 && [$lower_box xMin] == [$upper_box xMin]}] \
      "backplane SRAM from y [um [$lower_box yMin]] to [um [$lower_box yMax]], cable SRAM from [um [$upper_box yMin]] to [um [$upper_box yMax]]"
    foreach {sram facing} [list $lower south $upper north] {
      set box [$sram getBBox]
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      set below 0
      set above 0
      foreach iterm [$sram getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          set pin_box [$iterm getBBox]
          if {[$pin_box yMax] < $middle} {
            incr below
          } else {
            incr above
          }
        }
      }
      set faces [expr {$below > $above ? "south" : "north"}]
      verdict "pin edge of [$sram getName]" [expr {$faces eq $facing}] "signal pins face $faces, planned $facing"
    }
    set left [um [expr {[$lower_box xMin] - [$die xMin]}]]
    set right [um [expr {[$die xMax] - [$lower_box xMax]}]]
    set channel [dict get $target side_channel]
    set tolerance [dict get $target side_channel_tolerance]
    verdict "side channels" [expr {abs($left - $channel) <= $tolerance && abs($right - $channel) <= $tolerance}] \
      [format "west %.1f um, east %.1f um, planned %.0f +/- %.0f um" $left $right $channel $tolerance]
  }

  # Keep-outs: halos held and no cell within them
  set halo [expr {round([dict get $target sram_halo] * $microns)}]
  set intruders {}
  dict for {clock sram} $srams {
    set box [$sram getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst [$block getInsts] {
      if {[is_macro $inst] || ![$inst isPlaced]} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        lappend intruders [$inst getName]
      }
    }
  }
  verdict "SRAM keep-outs" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells within [dict get $target sram_halo] um of an SRAM [lrange $intruders 0 4]"

  # Utilization: standard cells over the core less the SRAMs and their halos
  set cell_area 0.0
  set unplaced_cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
      if {![$inst isPlaced]} {
        incr unplaced_cells
      }
    }
  }
  set free_area [expr {[um [$core dx]] * [um [$core dy]]}]
  dict for {clock sram} $srams {
    set box [$sram getBBox]
    set free_area [expr {$free_area - ([um [$box getDX]] + 2 * [dict get $target sram_halo]) \
                                    * ([um [$box getDY]] + 2 * [dict get $target sram_halo])}]
  }
  set utilization [expr {$cell_area / $free_area}]
  set low [expr {[dict get $target utilization] - [dict get $target utilization_below]}]
  set high [expr {[dict get $target utilization] + [dict get $target utilization_above]}]
  verdict "utilization" [expr {$utilization >= $low && $utilization <= $high && $unplaced_cells == 0}] \
    [format "%.1f%% placed (%.0f um2 of cells over %.0f um2), allowed %.0f%% to %.0f%% before the clock tree and repair, %d unplaced" \
      [expr {$utilization * 100}] $cell_area $free_area [expr {$low * 100}] [expr {$high * 100}] $unplaced_cells]
}

# Partitions of the top
if {$level eq "kuskokwim_xbar"} {
  set partitions {}
  foreach inst [$block getInsts] {
    if {[is_macro $inst] && [[$inst getMaster] getName] eq "port_pair"} {
      lappend partitions [list [[$inst getBBox] xMin] $inst]
    }
  }
  set partitions [lsort -integer -index 0 $partitions]
  verdict "partition count" [expr {[llength $partitions] == 4}] "[llength $partitions] port_pair instances"
  set previous ""
  set index 0
  foreach item $partitions {
    set inst [lindex $item 1]
    set box [$inst getBBox]
    verdict "orientation of [$inst getName]" [expr {[$inst getOrient] eq "R0"}] "[$inst getOrient]"
    verdict "order of [$inst getName]" [expr {[$inst getName] eq "u_pair$index"}] "position $index from the west"
    verdict "south margin of [$inst getName]" \
      [expr {abs([um [expr {[$box yMin] - [$die yMin]}]] - [dict get $target partition_south_margin]) < 0.5}] \
      "[um [expr {[$box yMin] - [$die yMin]}]] um"
    if {$previous ne ""} {
      set gap [um [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      verdict "channel west of [$inst getName]" [expr {$gap <= [dict get $target max_channel]}] "$gap um"
    }
    set previous $inst
    incr index
  }
  if {[llength $partitions] == 4} {
    set west [um [expr {[[[lindex $partitions 0 1] getBBox] xMin] - [$die xMin]}]]
    set east [um [expr {[$die xMax] - [[[lindex $partitions 3 1] getBBox] xMax]}]]
    verdict "edge margins" [expr {abs($west - [dict get $target partition_edge_margin]) < 0.5 \
      && abs($east - [dict get $target partition_edge_margin]) < 0.5}] "west $west um, east $east um"

    # PHY pins of the top above the PHY pins of their partition
    set misplaced {}
    foreach bterm [$block getBTerms] {
      if {[regexp {^(bp|cab)([0-3])_} [$bterm getName]] && [llength [$bterm getBPins]] > 0} {
        set inst [lindex $partitions [string index [regexp -inline {[0-3]} [$bterm getName]] 0] 1]
        set box [$inst getBBox]
        set x [pin_x $bterm]
        if {$x < [$box xMin] || $x > [$box xMax]} {
          lappend misplaced [$bterm getName]
        }
      }
    }
    verdict "PHY pins over their partitions" [expr {[llength $misplaced] == 0}] \
      "[llength $misplaced] misplaced [lrange $misplaced 0 4]"
  }
}

# Scan chains, traced from each scan input through scan data pins, lockup latches and buffers
proc is_scan_flop {inst} {
  regexp {^sg13g2_sdfrbpq?_} [[$inst getMaster] getName]
}

# Repair may put buffers or pairs of inverters into a chain; the inversions must cancel.
proc chain_successor {net} {
  set frontier [list [list $net 0]]
  set visited {}
  while {[llength $frontier] > 0} {
    set next_frontier {}
    foreach item $frontier {
      lassign $item current inversions
      if {$current eq "NULL" || [dict exists $visited $current]} {
        continue
      }
      dict set visited $current 1
      foreach bterm [$current getBTerms] {
        if {[string match {scan_out*} [$bterm getName]]} {
          return [list port [$bterm getName] $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {($pin eq "SCD" && [is_scan_flop $inst]) || ($pin eq "D" && [regexp {^sg13g2_dllrq_} $master])} {
          return [list cell $inst $inversions]
        }
      }
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] ne "A"} {
          continue
        }
        if {[regexp {^sg13g2_buf_} $master]} {
          lappend next_frontier [list [[$inst findITerm X] getNet] $inversions]
        } elseif {[regexp {^sg13g2_inv_} $master]} {
          lappend next_frontier [list [[$inst findITerm Y] getNet] [expr {$inversions + 1}]]
        }
      }
    }
    set frontier $next_frontier
  }
  return {}
}

# Spare flops stand outside the chains with their scan inputs tied, which the spare check holds.
set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    if {[string match spare_* [$inst getName]]} {
      incr spare_flops
    } else {
      incr scan_flops
    }
  }
}
set lengths {}
set chained 0
foreach bit $scan_chain_bits {
  set length 0
  set lockups 0
  set tail ""
  set ending "nothing"
  set seen {}
  set previous_tree ""
  set latched 0
  set unlatched_changes 0
  set net [[$block findBTerm "scan_in\[$bit\]"] getNet]
  while {1} {
    set step [chain_successor $net]
    if {[llength $step] == 0} {
      break
    }
    lassign $step kind object inversions
    if {$inversions % 2} {
      set ending "an inverted link"
      break
    }
    if {$kind eq "port"} {
      set ending $object
      break
    }
    if {[dict exists $seen $object]} {
      set ending "a loop"
      break
    }
    dict set seen $object 1
    if {[is_scan_flop $object]} {
      incr length
      set tail $object
      set tree [clock_source_name [[$object findITerm CLK] getNet]]
      if {$previous_tree ne "" && $tree ne $previous_tree && !$latched} {
        incr unlatched_changes
      }
      set previous_tree $tree
      set latched 0
    } else {
      incr lockups
      set latched 1
    }
    set net [[$object findITerm Q] getNet]
  }
  lappend lengths $length
  incr chained $length

  # The last flop is fed from logic or a register of its own clock, never a synchronizer's input
  set safe_tail 0
  if {$tail ne ""} {
    set data_source [source_of [[$tail findITerm D] getNet]]
    if {$data_source ne "" && ![string match "*dbBTerm*" $data_source]} {
      set source_inst [$data_source getInst]
      set clock_pin [$source_inst findITerm CLK]
      if {[string match sg13g2_tie* [[$source_inst getMaster] getName]]} {
        set safe_tail 0
      } elseif {$clock_pin ne "NULL"} {
        set safe_tail [expr {[clock_source_name [$clock_pin getNet]] eq [clock_source_name [[$tail findITerm CLK] getNet]]}]
      } else {
        set safe_tail 1
      }
    }
  }
  verdict "chain $bit" [expr {$length > 0 && $ending eq "scan_out\[$bit\]" && $safe_tail && $unlatched_changes == 0}] \
    "scan_in\[$bit\]: $length flops, $lockups lockup latches, $unlatched_changes clock tree changes without one, ends at $ending, last flop fed from its own clock: $safe_tail"
}
verdict "chains cover all scan flops" [expr {$chained == $scan_flops}] \
  "$chained of $scan_flops scan flops on chains, $spare_flops spare scan flops left out"
if {[llength $lengths] > 0} {
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set mean [expr {double($chained) / [llength $lengths]}]
  verdict "chain balance" [expr {$mean > 0 && ($longest - $shortest) <= max(1, [dict get $target chain_spread] * $mean)}] \
    "lengths $lengths, spread held to [expr {[dict get $target chain_spread] * 100}]% of the mean"
}

# Scan enable reaches every scan flop and every clock gate's test enable
set off_enable {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[is_scan_flop $inst] || [regexp {^sg13g2_slgcp_} $master]} {
    if {[regexp {^sg13g2_slgcp_} $master]} {
      incr gates
    }
    set source [source_of [[$inst findITerm SCE] getNet]]
    if {$source eq "" || ![string match "*dbBTerm*" $source] || [$source getName] ne "scan_en"} {
      lappend off_enable [$inst getName]
    }
  }
}
verdict "scan enable" [expr {[llength $off_enable] == 0}] \
  "[llength $off_enable] of $scan_flops scan flops and $gates clock gates not enabled from scan_en [lrange $off_enable 0 4]"

puts "floorplan check of $level: $failures failed"
exit [expr {$failures > 0}]
