# Clock tree latency, padding and reports

# Latencies are read at the slow corner, midway between the early and the late arrival, so that the 5% derates
# cancel and the figure is the nominal one. A generated clock counts from its master's source, and where a pin
# carries several clocks, the one named is read.
proc clock_arrival {pin {clock_name {\S+}}} {
  set scene_option {}
  if {[llength $::corners] > 1} {
    set scene_option [list -scene [lindex $::corners 0]]
  }
  with_output_to_variable text {
    report_arrival {*}$scene_option -digits 5 $pin
  }
  if {![regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc mean_clock_arrival_of {pins {clock_name {\S+}}} {
  if {[llength $pins] == 0} {
    error "no clock pins to measure"
  }
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $clock_name]}]
  }
  expr {$sum / [llength $pins]}
}

# Latency inside a hardened partition, from its timing view: the middle of the shortest and longest clock tree
# paths of the pin, at the slew that reaches the pin
proc view_clock_latency {view pin_name slew} {
  set channel [open $view]
  set text [read $channel]
  close $channel
  set start [string first "pin(\"$pin_name\")" $text]
  if {$start < 0} {
    error "$view has no pin $pin_name"
  }
  set latency 0.0
  foreach kind {min_clock_tree_path max_clock_tree_path} {
    set at [string first "timing_type : $kind" $text $start]
    if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)[^"]*"([^"]+)"} $text -> template values]} {
      error "$view has no $kind for $pin_name"
    }
    set at [string first "lu_table_template($template)" $text]
    if {$at < 0 || ![regexp -start $at {index_1\("([^"]+)"} $text -> index]} {
      error "$view has no template $template"
    }
    set index [split $index ,]
    set values [split $values ,]
    set value [lindex $values end]
    for {set i 0} {$i < [llength $index] - 1} {incr i} {
      set low [lindex $index $i]
      set high [lindex $index $i+1]
      if {$slew <= $high} {
        set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
        set value [expr {[lindex $values $i] + $share * ([lindex $values $i+1] - [lindex $values $i])}]
        break
      }
    }
    set latency [expr {$latency + $value / 2.0}]
  }
  return $latency
}

# Latency inside a hardened partition for the top's padding and reports: the view's middle, plus the difference
# between the partition's mean register latency and that middle, which its flow writes beside the view
proc partition_clock_latency {view pin_name slew} {
  set file [file join [file dirname $view] [regsub {_[a-z]+\.lib$} [file tail $view] {}]_latency.txt]
  set channel [open $file]
  set offsets {}
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^(\S+) (-?[0-9.]+)$} $line -> name value]} {
      dict set offsets $name $value
    } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
      error "$file: unparsed line: $line"
    }
  }
  close $channel
  if {![dict exists $offsets $pin_name]} {
    error "$file has no latency of pin $pin_name"
  }
  expr {[view_clock_latency $view $pin_name $slew] + [dict get $offsets $pin_name]}
}

# Clock pins of the registers and SRAMs of a clock, without clock gates and hardened partitions. Registers that
# the clock reaches only through a test mux under case analysis are left out too.
proc clock_sinks {clock_name {partition_masters {}}} {
  set sinks {}
  foreach pin [all_registers -clock $clock_name -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_*lgcp_* $master] || $master in $partition_masters
        || $clock_name ni [lmap clock [get_property $pin clocks] { get_name $clock }]} {
      continue
    }
    lappend sinks $pin
  }
  return $sinks
}

# Padding of a clock branch: buffers go in one by one before its load pins while the mean arrival at its sinks
# is short of the target, and come out again from the load side while it is past the target, each only where
# the mean comes closer. The last one then takes the size that brings the mean closest. A branch can be padded
# again after legalization; its buffers are kept out of later repairs by keep_clock_pads.
set clock_pads {}

# Padding goes in at the branch's upstream end, next to the driver of its load pins, which keeps it out of
# the crowded rows at the loads.
proc branch_start {load_pin} {
  set block [ord::get_db_block]
  set net [[$block findITerm $load_pin] getNet]
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [db_microns [$box xMin]] [db_microns [$box yMin]]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [list [db_microns $x] [db_microns $y]]
    }
  }
  lassign [[[$block findITerm $load_pin] getInst] getLocation] x y
  list [db_microns $x] [db_microns $y]
}

proc pad_clock_branch {load_pins sinks target cell sizes name} {
  set pads {}
  if {[dict exists $::clock_pads $name]} {
    set pads [dict get $::clock_pads $name]
  }
  set now [mean_clock_arrival_of $sinks]

  while {$now < $target} {
    lassign [branch_start [lindex $load_pins 0]] x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pins] \
      -location [list [expr {$x + 4.0 * [llength $pads]}] $y] -buffer_name ${name} -net_name ${name}]
    estimate_parasitics -placement
    set later [mean_clock_arrival_of $sinks]
    if {$later - $target > $target - $now} {
      remove_buffers [list $buffer]
      estimate_parasitics -placement
      break
    }
    lappend pads [get_full_name $buffer]
    set now $later
  }

  while {$now > $target && [llength $pads] > 0} {
    remove_buffers [get_cells [lindex $pads end]]
    estimate_parasitics -placement
    set earlier [mean_clock_arrival_of $sinks]
    if {$target - $earlier > $now - $target} {
      lassign [branch_start [lindex $load_pins 0]] x y
      set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pins] \
        -location [list $x $y] -buffer_name ${name} -net_name ${name}]
      lset pads end [get_full_name $buffer]
      estimate_parasitics -placement
      set now [mean_clock_arrival_of $sinks]
      break
    }
    set pads [lrange $pads 0 end-1]
    set now $earlier
  }

  # A branch that is early by less than a pad's delay gets one pad, if a size of it brings the branch nearer the
  # target than none does.
  if {[llength $pads] == 0 && $now < $target} {
    lassign [branch_start [lindex $load_pins 0]] x y
    set buffer [insert_buffer -buffer_cell $cell -load_pins [get_pins $load_pins] -location [list $x $y] \
      -buffer_name ${name} -net_name ${name}]
    set best [list [expr {$target - $now}] {}]
    foreach size $sizes {
      replace_cell $buffer $size
      estimate_parasitics -placement
      set error [expr {abs([mean_clock_arrival_of $sinks] - $target)}]
      if {$error < [lindex $best 0]} {
        set best [list $error $size]
      }
    }
    if {[lindex $best 1] eq ""} {
      remove_buffers [list $buffer]
    } else {
      replace_cell $buffer [lindex $best 1]
      lappend pads [get_full_name $buffer]
    }
    estimate_parasitics -placement
    set now [mean_clock_arrival_of $sinks]
  }

  if {[llength $pads] > 0} {
    set last [get_cells [lindex $pads end]]
    set best [list [expr {abs($now - $target)}] [get_property $last ref_name]]
    foreach size $sizes {
      replace_cell $last $size
      estimate_parasitics -placement
      set error [expr {abs([mean_clock_arrival_of $sinks] - $target)}]
      if {$error < [lindex $best 0]} {
        set best [list $error $size]
      }
    }
    replace_cell $last [lindex $best 1]
    estimate_parasitics -placement
    set now [mean_clock_arrival_of $sinks]
  }
  dict set ::clock_pads $name $pads
  return [list [llength $pads] $now]
}

proc keep_clock_pads {} {
  dict for {name pads} $::clock_pads {
    if {[llength $pads] > 0} {
      set_dont_touch [get_cells $pads]
    }
  }
}

# Hold uncertainty at crossings whose clocks the level above brings to the pins apart, for hold repair only
proc set_crossing_hold_uncertainty {} {
  if {![info exists ::crossing_hold_uncertainty]} {
    return
  }
  foreach crossing $::crossing_hold_uncertainty {
    lassign $crossing launch capture uncertainty
    set_clock_uncertainty -hold -from [get_clocks $launch] -to [get_clocks $capture] $uncertainty
  }
}

# Latency and skew of each clock, and of the register pairs that cross between two clocks
proc report_clock_latencies {file clock_names {partition_masters {}}} {
  set channel [open $file w]
  puts $channel "Clock latency at the slow corner, midway between early and late arrival (ns)"
  puts $channel [format "%-10s %7s %8s %8s %8s %8s" clock sinks mean min max spread]
  foreach clock_name $clock_names {
    set arrivals [lmap pin [clock_sinks $clock_name $partition_masters] { clock_arrival $pin }]
    if {[llength $arrivals] == 0} {
      continue
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts $channel [format "%-10s %7d %8.3f %8.3f %8.3f %8.3f" $clock_name [llength $arrivals] \
      [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $low $high [expr {$high - $low}]]
  }
  close $channel
}

# Nominal skew at each register pair with a setup path from one clock to another: launch arrival less
# capture arrival. The figure that counts against the specification adds the OCV term of both latencies.
proc report_crossing_skew {file pairs} {
  set channel [open $file a]
  puts $channel ""
  puts $channel "Nominal skew at crossing register pairs, launch less capture arrival (ns), and the skew with"
  puts $channel "5% of both latencies added as the OCV term"
  puts $channel [format "%-10s %-10s %6s %8s %8s %8s" launch capture pairs worst mean "with OCV"]
  set arrivals {}
  foreach pair $pairs {
    lassign $pair launch capture
    set ends [find_timing_paths -path_delay max -from [all_registers -clock $launch -clock_pins] \
      -to [all_registers -clock $capture -data_pins] -group_path_count 1000000 -endpoint_path_count 1000 \
      -unique_paths_to_endpoint]
    set seen {}
    set skews {}
    set worst_ocv 0.0
    foreach end $ends {
      set start_clock_pins [get_pins -of_objects [get_cells -of_objects [$end startpoint]] \
        -filter "is_register_clock == 1"]
      if {[llength $start_clock_pins] != 1} {
        continue
      }
      set start_pin [get_full_name $start_clock_pins]
      set end_pin [get_full_name [[$end target_clk_path] pin]]
      if {[dict exists $seen "$start_pin $end_pin"]} {
        continue
      }
      dict set seen "$start_pin $end_pin" 1
      foreach pin [list $start_pin $end_pin] {
        if {![dict exists $arrivals $pin]} {
          dict set arrivals $pin [clock_arrival [get_pins $pin]]
        }
      }
      set launch_arrival [dict get $arrivals $start_pin]
      set capture_arrival [dict get $arrivals $end_pin]
      lappend skews [expr {$launch_arrival - $capture_arrival}]
      set ocv [expr {abs($launch_arrival - $capture_arrival) + 0.05 * ($launch_arrival + $capture_arrival)}]
      set worst_ocv [expr {max($worst_ocv, $ocv)}]
    }
    if {[llength $skews] == 0} {
      puts $channel [format "%-10s %-10s %6d" $launch $capture 0]
      continue
    }
    set worst [lindex [lsort -real -command {apply {{a b} {expr {abs($a) < abs($b) ? -1 : abs($a) > abs($b)}}}} $skews] end]
    puts $channel [format "%-10s %-10s %6d %8.3f %8.3f %8.3f" $launch $capture [llength $skews] $worst \
      [expr {[tcl::mathop::+ {*}$skews] / [llength $skews]}] $worst_ocv]
  }
  close $channel
}

# Latency at the registers inside hardened partitions, by the pin's arrival and the partition's slow timing
# view, and at the output pins of forwarded clocks
proc report_partition_clocks {file partition_master} {
  set view [lsearch -inline -glob $::env(LIBS_slow) *${partition_master}_slow.lib]
  set channel [open $file a]
  puts $channel ""
  puts $channel "Latency at the slow corner of partition registers (pin arrival and the mean internal latency) and of"
  puts $channel "forwarded clock pins (ns)"
  puts $channel [format "%-22s %-10s %8s %8s %8s" pin clock arrival internal latency]
  set latencies {}
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ne $partition_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        continue
      }
      set clock_name [get_name $clocks]
      set arrival [clock_arrival $pin $clock_name]
      set internal [partition_clock_latency $view [[$iterm getMTerm] getName] [get_property $pin slew_max_rise]]
      lappend latencies [expr {$arrival + $internal}]
      puts $channel [format "%-22s %-10s %8.3f %8.3f %8.3f" [get_full_name $pin] $clock_name $arrival $internal \
        [expr {$arrival + $internal}]]
    }
  }
  foreach port [all_outputs] {
    set clock [get_clocks -quiet [get_name $port]]
    if {[llength $clock] == 0} {
      continue
    }
    set arrival [clock_arrival $port [get_name $clock]]
    lappend latencies $arrival
    puts $channel [format "%-22s %-10s %8.3f %8s %8.3f" [get_name $port] [get_name $clock] $arrival - $arrival]
  }
  if {[llength $latencies] > 0} {
    puts $channel [format "spread of these latencies: %.3f ns" \
      [expr {[tcl::mathfunc::max {*}$latencies] - [tcl::mathfunc::min {*}$latencies]}]]
  }
  close $channel
}
