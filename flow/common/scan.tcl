# Scan flop swap and chain stitching

# A plain flop becomes its scan twin under the same name, so registers still pair by name.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    set dont_touch [$inst isDoNotTouch]
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [[ord::get_db] findMaster $twin] $name]
    foreach {pin net} $connections {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SCE] connect $scan_enable
    $scan_flop setDoNotTouch $dont_touch
    incr swapped
  }
  return $swapped
}

proc net_driver {net} {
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

# The clock tree of a register: the port or cell pin behind its buffers, inverters and clock gates
proc clock_tree_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return [$net getName]
    }
    if {[string match "*dbBTerm*" $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set through [clock_pass_input [[$inst getMaster] getName]]
    if {$through eq ""} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm $through] getNet]
  }
}

# A chain must not end on a synchronizer's first stage: the last flop's data comes from logic or
# a register of its own tree, never from a port, a constant or another tree.
proc is_safe_chain_tail {flop tree} {
  set driver [net_driver [[$flop findITerm D] getNet]]

  # Buffers and inverters pass the data on, so the source behind them counts.
  while {$driver ne "" && ![string match "*dbBTerm*" $driver]
         && [regexp {^sg13g2_(buf|inv)_} [[[$driver getInst] getMaster] getName]]} {
    set driver [net_driver [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || [string match "*dbBTerm*" $driver]} {
    return 0
  }
  set source [$driver getInst]
  set source_master [[$source getMaster] getName]
  if {[string match sg13g2_tie* $source_master]} {
    return 0
  }
  set clock_pin [$source findITerm CLK]
  if {$clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    return [expr {[clock_tree_root [$clock_pin getNet]] eq $tree}]
  }
  return 1
}

proc output_net {inst pin name} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port_name]
    $bterm connect $net
  }
  return $net
}

# Flops of one tree in a serpentine over bands of rows, so each link is short
proc serpentine_order {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# Stitch chains by location. Trees follow each other in one sequence that is cut into equal chains;
# where a chain passes from one tree to the next, a lockup latch on the launching clock holds the
# data for half a cycle against the skew between the trees.
proc stitch_scan_chains {scan_in_ports scan_out_ports report} {
  set block [ord::get_db_block]
  set band [dbu 40.0]

  set trees {}
  foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
      dict lappend trees [clock_tree_root [[$inst findITerm CLK] getNet]] $inst
    }
  }
  set sequence {}
  foreach tree [lsort [dict keys $trees]] {
    foreach flop [serpentine_order [dict get $trees $tree] $band] {
      lappend sequence [list $flop $tree]
    }
  }

  set chain_count [llength $scan_in_ports]
  set total [llength $sequence]
  set channel [open $report w]
  puts $channel [format "%-6s %-14s %-14s %8s %8s  %s" chain scan_in scan_out flops lockups trees]
  set start 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
    set links [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length

    # Tail
    set last [expr {[llength $links] - 1}]
    set tail $last
    while {$tail >= 0 && ![is_safe_chain_tail {*}[lindex $links $tail]]} {
      incr tail -1
    }
    if {$tail < 0} {
      error "chain $chain: no flop may end it"
    }
    if {$tail != $last} {
      set moved [lindex $links $tail]
      set links [linsert [lreplace $links $tail $tail] end $moved]
    }

    # Segment ends
    # The same holds where the chain leaves one tree for the next, since the lockup latch there would read a
    # synchronizer's first stage. An unsafe last flop of a segment changes places with the nearest safe one.
    for {set index 0} {$index < $tail} {incr index} {
      set tree [lindex $links $index 1]
      if {[lindex $links [expr {$index + 1}] 1] eq $tree || [is_safe_chain_tail {*}[lindex $links $index]]} {
        continue
      }
      set safe [expr {$index - 1}]
      while {$safe >= 0 && [lindex $links $safe 1] eq $tree && ![is_safe_chain_tail {*}[lindex $links $safe]]} {
        incr safe -1
      }
      if {$safe < 0 || [lindex $links $safe 1] ne $tree} {
        error "chain $chain: no flop may end its segment on $tree"
      }
      set swap [lindex $links $safe]
      lset links $safe [lindex $links $index]
      lset links $index $swap
    }

    set source [port_net [lindex $scan_in_ports $chain]]
    set source_tree ""
    set lockups 0
    set chain_trees {}
    set index 0
    foreach link $links {
      lassign $link flop tree
      if {$source_tree ne "" && $tree ne $source_tree} {
        set source [insert_lockup_latch $source $previous "scan_lockup_${chain}_$index"]
        incr lockups
      }
      if {[lindex $chain_trees end] ne $tree} {
        lappend chain_trees $tree
      }
      [$flop findITerm SCD] connect $source
      set source [output_net $flop Q "scan_chain_${chain}_$index"]
      set source_tree $tree
      set previous $flop
      incr index
    }

    # Scan output: the RTL ties it low, so it leaves the tie cell for the last flop
    set port [$block findBTerm [lindex $scan_out_ports $chain]]
    set old_net [$port getNet]
    if {$old_net ne "NULL"} {
      $port disconnect
      remove_unread_tie $old_net
    }
    $port connect $source

    puts $channel [format "%-6d %-14s %-14s %8d %8d  %s" $chain [lindex $scan_in_ports $chain] \
      [lindex $scan_out_ports $chain] [llength $links] $lockups [join $chain_trees " > "]]
  }
  close $channel
}

proc insert_lockup_latch {data_net launching_flop name} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_latch] $name]
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster $::tie_high_cell] ${name}_tie]
  lassign [$launching_flop getLocation] x y
  foreach inst [list $latch $tie] {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  [$latch findITerm D] connect $data_net
  [$latch findITerm GATE_N] connect [[$launching_flop findITerm CLK] getNet]
  [$latch findITerm RESET_B] connect [output_net $tie L_HI ${name}_reset]
  return [output_net $latch Q ${name}_q]
}

proc remove_unread_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set readers 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend ties [$iterm getInst]
    } else {
      incr readers
    }
  }
  if {$readers == 0} {
    foreach tie $ties {
      if {[string match sg13g2_tie* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
    }
    odb::dbNet_destroy $net
  }
}
