# Insertion delay, skew and crossing register pairs of the related clocks, flat across the hierarchy
# Run in sta with the FLAT_* and CLOCK_* variables of mk/checks.mk.

source [file join [file dirname [info script]] flat_design.tcl]

set report_dir [setting CLOCK_REPORT_DIR]
file mkdir $report_dir
set related {clk_core clk_bp clk_cab}
set insertion_limit [setting CLOCK_INSERTION_LIMIT]
set skew_limit [setting CLOCK_SKEW_LIMIT]

# Timing exceptions as the constraints give them, each with its command's text for finding its reason
set exceptions {}
proc record_exception {command_words operation} {
  set command [lindex $command_words 0]
  set text $command_words
  for {set level [expr {[info frame] - 1}]} {$level > 0} {incr level -1} {
    set frame [info frame $level]
    if {[dict exists $frame cmd] && [regexp "^\\s*$command\\M" [dict get $frame cmd]]} {
      set text [dict get $frame cmd]
      break
    }
  }
  lappend ::exceptions [list $command [lrange $command_words 1 end] $text]
}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups set_disable_timing} {
  trace add execution $command enter record_exception
}

set failures [open_flat_design [setting FLAT_SDC] 1]
if {[llength $failures] > 0} {
  puts "FAIL clock tree: [join $failures {, }]"
  exit 1
}

# The limits hold with 5% derates early and late, so they are set here whatever the constraints say.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
sta::worst_slack_cmd max

# Clock arrivals at a pin, {clock {early late}} of the clock's rising edge over both transitions there
proc arrivals {pin} {
  global arrival_cache
  set key [get_full_name $pin]
  if {[info exists arrival_cache($key)]} {
    return $arrival_cache($key)
  }
  set found {}
  foreach line [split [capture {report_arrival -digits 6 $pin}] "\n"] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} {
      continue
    }
    foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
      if {$early eq "---" || $late eq "---"} {
        continue
      }
      if {[dict exists $found $clock]} {
        lassign [dict get $found $clock] known_early known_late
        set early [expr {min($early, $known_early)}]
        set late [expr {max($late, $known_late)}]
      }
      dict set found $clock [list $early $late]
    }
  }
  set arrival_cache($key) $found
  return $found
}

# A register's clock pin counts by its clock's rising edge, as a rising transition unless an inversion
# turns it. Lockup latches count by that edge too, on which they close.
proc sink_arrivals {pin} {
  set found {}
  foreach line [split [capture {report_arrival -digits 6 $pin}] "\n"] {
    if {![regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} {
      continue
    }
    if {$rise_early ne "---"} {
      dict set found $clock [list $rise_early $rise_late]
    } elseif {$fall_early ne "---"} {
      dict set found $clock [list $fall_early $fall_late]
    }
  }
  return $found
}

# Common-path credit at a pin: its late less early arrival, the smallest over the clocks there
proc credit {pin} {
  set smallest ""
  dict for {clock times} [arrivals $pin] {
    lassign $times early late
    set spread [expr {$late - $early}]
    if {$smallest eq "" || $spread < $smallest} {
      set smallest $spread
    }
  }
  expr {$smallest eq "" ? 0.0 : $smallest}
}

# One step back towards the clock's source: the wire's driver, or the input of the cell arc that case
# analysis leaves enabled (a buffer's input, a clock gate's clock, a clock mux's selected input, a
# divider flop's clock)
proc clock_parent {pin} {
  global parent_cache
  set key [get_full_name $pin]
  if {[info exists parent_cache($key)]} {
    return $parent_cache($key)
  }
  set candidates {}
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ni {wire combinational "Reg Clk to Q"} || [$edge is_disabled_constant]} {
        continue
      }
      set from [$edge from_pin]
      dict set candidates [get_full_name $from] $from
    }
    $edges finish
  }
  if {[dict size $candidates] > 1} {
    set clocked [dict filter $candidates script {name from} {sta::is_clock $from}]
    if {[dict size $clocked] > 0} {
      set candidates $clocked
    }
  }
  if {[dict size $candidates] > 1} {
    error "clock path at $key continues from more than one pin: [dict keys $candidates]"
  }
  set parent [expr {[dict size $candidates] ? [lindex [dict values $candidates] 0] : ""}]
  set parent_cache($key) $parent
  return $parent
}

# Clock path of a pin by name, from the pin back to the clock's source port
proc clock_path {pin} {
  global path_cache pin_of
  set key [get_full_name $pin]
  if {![info exists path_cache($key)]} {
    set path [list $key]
    while {[set pin [clock_parent $pin]] ne ""} {
      set name [get_full_name $pin]
      dict set pin_of $name $pin
      lappend path $name
      if {[llength $path] > 500} {
        error "clock path at $key does not end"
      }
    }
    set path_cache($key) $path
  }
  return $path_cache($key)
}

proc partition_of {pin} {
  if {[regexp {^(u_pair\d+)/} [get_full_name $pin] -> partition]} {
    return $partition
  }
  return top
}

# Sinks: every register's clock pin and every SRAM clock pin. Cells that pass a clock on, clock gates
# among them, are part of the tree and no sink.
set sink_pins {}
foreach pin [all_registers -clock_pins] {
  set passes 0
  foreach out [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      set passes 1
    }
  }
  if {!$passes} {
    lappend sink_pins $pin
  }
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_*" *] {
  foreach pin [get_pins -of_objects $macro -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      lappend sink_pins $pin
    }
  }
}

set sinks {}
set pin_of {}
foreach pin $sink_pins {
  set name [get_full_name $pin]
  dict set pin_of $name $pin
  dict for {clock times} [sink_arrivals $pin] {
    if {$clock in $related} {
      dict set sinks $clock $name [list $pin {*}$times]
    }
  }
}

proc sink_clock {name} {
  global sinks related
  foreach clock $related {
    if {[dict exists $sinks $clock $name]} {
      return $clock
    }
  }
  return ""
}

# Insertion delay: late arrival of the rising edge, from the clk_core pin for all three clocks
set results {}
set sink_report [open $report_dir/sinks.tsv w]
puts $sink_report "clock\tinstance\tpin\tearly_ns\tlate_ns"
foreach clock $related {
  if {![dict exists $sinks $clock]} {
    lappend results [list FAIL "clock insertion $clock" "no register or SRAM is clocked by $clock"]
    continue
  }
  set worst -1.0
  dict for {name item} [dict get $sinks $clock] {
    lassign $item pin early late
    puts $sink_report "$clock\t[partition_of $pin]\t$name\t$early\t$late"
    if {$late > $worst} {
      set worst $late
      set worst_sink $name
    }
  }
  lappend results [list [expr {$worst <= $insertion_limit ? "PASS" : "FAIL"}] "clock insertion $clock" \
    [format "%.3f ns at %s, %d sinks (limit %.1f ns, %s corner, 5%% late derate)" \
      $worst $worst_sink [dict size [dict get $sinks $clock]] $insertion_limit [setting FLAT_CORNER]]]
}
close $sink_report

# Spread of a domain: the late arrival at one sink less the early arrival at another, less the late
# less early spread of their common clock path, the worst over every two sinks whether or not a path
# joins them. Each tree node keeps the latest and the earliest arrival below it and the child each
# came through. This is reported, not judged: the divider flops sit at the clk_core pin by design.
proc domain_spread {clock_sinks} {
  global pin_of
  set children {}
  set depth {}
  set latest {}
  set earliest {}
  dict for {name item} $clock_sinks {
    lassign $item pin early late
    set path [clock_path $pin]
    for {set index 1} {$index < [llength $path]} {incr index} {
      dict set children [lindex $path $index] [lindex $path [expr {$index - 1}]] 1
    }
    set level [llength $path]
    foreach node $path {
      incr level -1
      if {![dict exists $depth $node] || [dict get $depth $node] < $level} {
        dict set depth $node $level
      }
    }
    dict set latest $name [list $late $name]
    dict set earliest $name [list $early $name]
  }

  set worst {-1e9 "" ""}
  set order [lsort -integer -decreasing -index 0 [lmap node [dict keys $children] {list [dict get $depth $node] $node}]]
  foreach item $order {
    set node [lindex $item 1]
    set late_items {}
    set early_items {}
    foreach child [dict keys [dict get $children $node]] {
      lappend late_items [list {*}[dict get $latest $child] $child]
      lappend early_items [list {*}[dict get $earliest $child] $child]
    }
    set late_items [lsort -real -decreasing -index 0 $late_items]
    set early_items [lsort -real -increasing -index 0 $early_items]
    if {[llength $late_items] > 1} {
      set node_credit [credit [dict get $pin_of $node]]
      foreach late_item [lrange $late_items 0 1] {
        foreach early_item [lrange $early_items 0 1] {
          if {[lindex $late_item 2] ne [lindex $early_item 2]} {
            set skew [expr {[lindex $late_item 0] - [lindex $early_item 0] - $node_credit}]
            if {$skew > [lindex $worst 0]} {
              set worst [list $skew [lindex $late_item 1] [lindex $early_item 1]]
            }
          }
        }
      }
    }
    dict set latest $node [lrange [lindex $late_items 0] 0 1]
    dict set earliest $node [lrange [lindex $early_items 0] 0 1]
  }
  return $worst
}

set spreads {}
foreach clock $related {
  if {[dict exists $sinks $clock]} {
    dict set spreads $clock [domain_spread [dict get $sinks $clock]]
  }
}

# Register pairs between different related clocks, found from each register of the divided clocks
proc clock_pin_of_output {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
        $edges finish
        return [get_full_name [$edge from_pin]]
      }
    }
    $edges finish
  }
  return ""
}

proc clock_pin_of_input {pin} {
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "setup"} {
        $edges finish
        return [get_full_name [$edge from_pin]]
      }
    }
    $edges finish
  }
  return ""
}

set pairs {}
foreach clock [lrange $related 1 end] {
  dict for {name item} [dict get $sinks $clock] {
    foreach pin [get_pins -of_objects [[lindex $item 0] instance]] {
      set direction [get_property $pin direction]
      if {$direction eq "output" && [clock_pin_of_output $pin] eq $name} {
        foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled] {
          set capture [clock_pin_of_input $end]
          set capture_clock [sink_clock $capture]
          if {$capture_clock ne "" && $capture_clock ne $clock} {
            dict set pin_of [get_full_name $end] $end
            dict lappend pairs [list $name $capture] [get_full_name $end]
          }
        }
      } elseif {$direction eq "input" && [clock_pin_of_input $pin] eq $name} {
        foreach start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
          set launch [get_full_name $start]
          set launch_clock [sink_clock $launch]
          if {$launch_clock ne "" && $launch_clock ne $clock} {
            dict set pin_of [get_full_name $pin] $pin
            dict lappend pairs [list $launch $name] [get_full_name $pin]
          }
        }
      }
    }
  }
}

# Skew of a pair, each way round, less the spread of their common clock path
proc pair_skew {launch capture} {
  global sinks pin_of
  lassign [lrange [dict get $sinks [sink_clock $launch] $launch] 1 2] launch_early launch_late
  lassign [lrange [dict get $sinks [sink_clock $capture] $capture] 1 2] capture_early capture_late
  set launch_path [clock_path [dict get $pin_of $launch]]
  set common ""
  foreach node [clock_path [dict get $pin_of $capture]] {
    if {$node in $launch_path} {
      set common $node
      break
    }
  }
  set common_credit [expr {$common eq "" ? 0.0 : [credit [dict get $pin_of $common]]}]
  expr {max($launch_late - $capture_early, $capture_late - $launch_early) - $common_credit}
}

# Skew within a domain: the same measure at every register pair of the domain that a path joins
set counted {}
foreach clock $related {
  if {![dict exists $sinks $clock]} {
    continue
  }
  set worst {-1e9 "" ""}
  set count 0
  dict for {name item} [dict get $sinks $clock] {
    foreach pin [get_pins -of_objects [[lindex $item 0] instance] -filter "direction == output"] {
      if {[clock_pin_of_output $pin] ne $name} {
        continue
      }
      foreach end [get_fanout -from $pin -endpoints_only -flat -trace_arcs enabled] {
        set capture [clock_pin_of_input $end]
        if {[sink_clock $capture] ne $clock || [dict exists $counted $name $capture]} {
          continue
        }
        dict set counted $name $capture 1
        incr count
        set skew [pair_skew $name $capture]
        if {$skew > [lindex $worst 0]} {
          set worst [list $skew $name $capture]
        }
      }
    }
  }
  lassign $worst skew late_sink early_sink
  lassign [dict get $spreads $clock] spread spread_late spread_early
  lappend results [list [expr {$count > 0 && $skew <= $skew_limit ? "PASS" : "FAIL"}] "clock skew $clock" \
    [format "%.3f ns over %d register pairs, worst %s to %s (limit %.1f ns, 5%% derates, common path credited); spread over all sinks %.3f ns, late at %s, early at %s" \
      $skew $count $late_sink $early_sink $skew_limit $spread $spread_late $spread_early]]
}

# Exceptions that can reach a pair: its clocks or registers are named at both ends, or an end is left
# open. A clock group reaches every pair of its clocks, and disabled arcs are listed apart, since a
# pair behind one is never found.
proc object_names {objects} {
  set names {}
  foreach object $objects {
    if {[regexp {_p_(Clock|Pin|Instance|Port|Net)$} $object -> kind]} {
      switch $kind {
        Clock {lappend names [get_name $object]}
        Pin {lappend names [get_full_name [$object instance]] [get_full_name $object]}
        default {lappend names [get_full_name $object]}
      }
    } else {
      lappend names $object
    }
  }
  return $names
}

proc exception_ends {arguments} {
  set ends {from {} to {} through {}}
  set option ""
  foreach argument $arguments {
    if {[regexp {^-(rise_|fall_)?(from|to|through)$} $argument -> edge option]} {
      continue
    }
    if {$option ne ""} {
      dict lappend ends $option {*}[object_names $argument]
      set option ""
    }
  }
  return $ends
}

proc reaches {exception launch capture} {
  global pin_of
  lassign $exception command arguments
  set launch_names [list [sink_clock $launch] [get_full_name [[dict get $pin_of $launch] instance]]]
  set capture_names [list [sink_clock $capture] [get_full_name [[dict get $pin_of $capture] instance]]]
  if {$command eq "set_clock_groups"} {
    set named [object_names [concat {*}$arguments]]
    return [expr {[lindex $launch_names 0] in $named || [lindex $capture_names 0] in $named}]
  }
  if {$command eq "set_disable_timing"} {
    return 0
  }
  set ends [exception_ends $arguments]
  foreach {side names} [list from $launch_names to $capture_names] {
    set listed [dict get $ends $side]
    if {[llength $listed] == 0} {
      continue
    }
    set named 0
    foreach name $names {
      if {$name in $listed} {
        set named 1
      }
    }
    if {!$named} {
      return 0
    }
  }
  return 1
}

# Reason of an exception: the comment block above its command in the constraints, or right after it
proc reason_of {command_text} {
  set channel [open [setting FLAT_SDC]]
  set lines [split [read $channel] "\n"]
  close $channel
  set first [string trim [lindex [split $command_text "\n"] 0]]
  set at [lsearch -exact [lmap line $lines {string trim $line}] $first]
  if {$at < 0} {
    return ""
  }
  set comment {}
  set index [expr {$at - 1}]
  while {$index >= 0 && [string trim [lindex $lines $index]] ne "" && ![string match "#*" [string trim [lindex $lines $index]]]} {
    incr index -1
  }
  while {$index >= 0 && [string match "#*" [string trim [lindex $lines $index]]]} {
    set comment [linsert $comment 0 [string trim [string range [string trim [lindex $lines $index]] 1 end]]]
    incr index -1
  }
  if {[llength $comment] == 0 && [string match "#*" [string trim [lindex $lines [expr {$at + 1}]]]]} {
    lappend comment [string trim [string range [string trim [lindex $lines [expr {$at + 1}]]] 1 end]]
  }
  join $comment " "
}

# Launch and capture edges of the worst setup and hold path between two registers, and any bound on it
sta::set_report_path_format full
sta::set_report_path_digits 3
proc timing_of {launch data_pin} {
  global pin_of
  set found {}
  foreach end [find_timing_paths -from [[dict get $pin_of $launch] instance] -to [dict get $pin_of $data_pin] \
                 -path_delay min_max -group_path_count 2 -endpoint_path_count 1] {
    set text [capture {sta::report_path_end $end}]
    set edges [regexp -all -inline {(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $text]
    set check [expr {[$end min_max] eq "max" ? "setup" : "hold"}]
    if {[$end is_path_delay] || [llength $edges] < 8} {
      dict set found $check "delay bound"
      continue
    }
    lassign [lrange $edges 0 3] all launch_time launch_clock launch_edge
    lassign [lrange $edges 4 7] all capture_time capture_clock capture_edge
    dict set found $check [format "%s %s %.1f to %s %s %.1f" $launch_clock $launch_edge $launch_time \
      $capture_clock $capture_edge $capture_time]
  }
  return $found
}

# Worst setup and hold slack of the paths from some launch registers to some data pins, by launch
# register, data pin and check
proc path_slacks {launches ends} {
  global pin_of
  set found {}
  foreach path_end [find_timing_paths -from [lmap name $launches {dict get $pin_of $name}] \
                      -to [lmap name $ends {dict get $pin_of $name}] -path_delay min_max \
                      -group_path_count [llength $ends] -endpoint_path_count 1] {
    set start [get_full_name [[[[$path_end path] start_path] pin] instance]]
    set check [expr {[$path_end min_max] eq "max" ? "setup" : "hold"}]
    dict set found $start [get_full_name [$path_end pin]] $check [sta::time_sta_ui [$path_end slack]]
  }
  return $found
}

# Slack of every pair. A query for each launch register alone costs about 30 ms, 5 minutes in all, so
# launch registers are queried together in batches in which no two share a data pin. Where another
# register of the batch has the worst path to a data pin, the launch register is queried again alone.
set targets {}
dict for {key data_pins} $pairs {
  dict lappend targets [lindex $key 0] {*}$data_pins
}
set next_batch {}
set batches {}
dict for {launch ends} $targets {
  set index 0
  foreach end $ends {
    if {[dict exists $next_batch $end]} {
      set index [expr {max($index, [dict get $next_batch $end])}]
    }
  }
  foreach end $ends {
    dict set next_batch $end [expr {$index + 1}]
  }
  dict lappend batches $index $launch
}

set started [clock milliseconds]
set slacks {}
set alone {}
dict for {index launches} $batches {
  set ends [concat {*}[lmap launch $launches {dict get $targets $launch}]]
  set found [path_slacks $launches $ends]
  foreach launch $launches {
    set instance [get_full_name [[dict get $pin_of $launch] instance]]
    foreach end [dict get $targets $launch] {
      if {[dict exists $found $instance $end setup] && [dict exists $found $instance $end hold]} {
        dict set slacks $launch $end [dict get $found $instance $end]
      } else {
        dict lappend alone $launch $end
      }
    }
  }
}
dict for {launch ends} $alone {
  set instance [get_full_name [[dict get $pin_of $launch] instance]]
  set found [path_slacks [list $launch] $ends]
  foreach end $ends {
    foreach check {setup hold} {
      if {[dict exists $found $instance $end $check]} {
        dict set slacks $launch $end $check [dict get $found $instance $end $check]
      }
    }
  }
}
puts [format "pair slacks: %d launch registers in %d batches, %d queried again alone, %.0f s" [dict size $targets] \
  [dict size $batches] [dict size $alone] [expr {([clock milliseconds] - $started) / 1000.0}]]

# The least slack of a pair over its data pins, or - where no path is timed
proc pair_slack {launch data_pins check} {
  global slacks
  set least ""
  foreach data_pin $data_pins {
    if {[dict exists $slacks $launch $data_pin $check]} {
      set slack [dict get $slacks $launch $data_pin $check]
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
    }
  }
  if {$least eq ""} {
    return -
  }
  format %.4f $least
}

# Edge pairs follow from the clocks and the registers' cells, so one path of each kind stands for the
# rest, unless an exception can reach the pair: then the pair's own paths are read.
set kinds {}
set pair_report [open $report_dir/crossing_pairs.tsv w]
puts $pair_report [join {instance launch launch_clock capture capture_clock data_pins setup_edges hold_edges \
  exception reason skew_ns setup_slack_ns hold_slack_ns} "\t"]
set crossing {}
set unexplained 0
dict for {key data_pins} $pairs {
  lassign $key launch capture
  set data_pins [lsort -unique $data_pins]
  set launch_clock [sink_clock $launch]
  set capture_clock [sink_clock $capture]
  set reaching {}
  foreach exception $exceptions {
    if {[reaches $exception $launch $capture]} {
      lappend reaching $exception
    }
  }
  set setup_edges {}
  set hold_edges {}
  set notes {}
  foreach data_pin $data_pins {
    set kind [list $launch_clock $capture_clock [get_property [[dict get $pin_of $launch] instance] ref_name] \
      [get_property [[dict get $pin_of $data_pin] instance] ref_name] [get_name [[dict get $pin_of $data_pin] port]]]
    if {[llength $reaching] == 0 && [dict exists $kinds $kind]} {
      set timing [dict get $kinds $kind]
    } else {
      set timing [timing_of $launch $data_pin]
      if {[llength $reaching] == 0} {
        dict set kinds $kind $timing
      }
    }
    foreach check {setup hold} {
      if {![dict exists $timing $check]} {
        lappend notes "$check untimed at [file tail $data_pin]"
      } elseif {[dict get $timing $check] eq "delay bound"} {
        lappend notes "$check bounded by a delay at [file tail $data_pin]"
      } else {
        lappend ${check}_edges [dict get $timing $check]
      }
    }
  }

  # A setup check over more than one cycle of the faster clock has a multicycle exception
  set cycle [expr {min([sta::time_sta_ui [[get_clocks $launch_clock] period]], [sta::time_sta_ui [[get_clocks $capture_clock] period]])}]
  foreach edges [lsort -unique $setup_edges] {
    lassign $edges from_clock from_edge from_time to to_clock to_edge to_time
    if {$to_time - $from_time > $cycle + 1e-6} {
      lappend notes "setup over [format %.1f [expr {$to_time - $from_time}]] ns"
    }
  }

  set exception_text none
  set reason ""
  if {[llength $reaching] > 0} {
    set exception_text [join [lmap exception $reaching {lindex $exception 2}] "; "]
    set reason [join [lmap exception $reaching {reason_of [lindex $exception 2]}] "; "]
    if {[llength $notes] == 0} {
      lappend notes "no effect on the timed paths"
    }
  }
  if {[llength $notes] > 0 && ([llength $reaching] == 0 || [string trim $reason " ;"] eq "")} {
    incr unexplained
  }

  set skew [pair_skew $launch $capture]
  set instance [partition_of [dict get $pin_of $capture]]
  set launch_instance [partition_of [dict get $pin_of $launch]]
  if {$instance eq "top"} {
    set instance $launch_instance
  }
  puts $pair_report [join [list $instance $launch $launch_clock $capture $capture_clock [join $data_pins " "] \
    [join [lsort -unique $setup_edges] ", "] [join [lsort -unique $hold_edges] ", "] \
    [expr {[llength $notes] ? "$exception_text ([join $notes {, }])" : $exception_text}] $reason \
    [format %.4f $skew] [pair_slack $launch $data_pins setup] [pair_slack $launch $data_pins hold]] "\t"]
  dict lappend crossing $instance [list $skew $launch $capture]
}
close $pair_report

foreach instance [lsort [dict keys $crossing]] {
  set items [lsort -real -decreasing -index 0 [dict get $crossing $instance]]
  lassign [lindex $items 0] skew launch capture
  lappend results [list [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] "crossing skew $instance" \
    [format "%.3f ns over %d pairs, worst %s to %s (limit %.1f ns, 5%% derates)" \
      $skew [llength $items] $launch $capture $skew_limit]]
}
if {[dict size $crossing] == 0} {
  lappend results [list FAIL "crossing skew" "no register pair crosses between the related clocks"]
}
lappend results [list [expr {$unexplained ? "FAIL" : "PASS"}] "crossing exceptions" \
  "$unexplained of [dict size $pairs] pairs untimed, bounded or multicycle without a constraint and its written reason"]

# The two clock pins of each two-port SRAM. A word written at an A_CLK edge is read at a B_CLK edge one core cycle
# later at the earliest, and no data path joins the two pins, so no register pair above measures their skew. The
# separation is that cycle less this skew (specification, Write-then-read separation), held to the same limit.
set macro_pins {}
foreach clock $related {
  if {![dict exists $sinks $clock]} {
    continue
  }
  dict for {name item} [dict get $sinks $clock] {
    if {[regexp {^(.*)/A_CLK$} $name -> macro]} {
      set read_pin $macro/B_CLK
      if {[sink_clock $read_pin] ne ""} {
        dict set pin_of $name [lindex $item 0]
        dict set pin_of $read_pin [lindex [dict get $sinks [sink_clock $read_pin] $read_pin] 0]
        lappend macro_pins [list [pair_skew $name $read_pin] $name $read_pin]
      }
    }
  }
}
if {[llength $macro_pins] > 0} {
  set macro_pins [lsort -real -decreasing -index 0 $macro_pins]
  lassign [lindex $macro_pins 0] skew write_pin read_pin
  lappend results [list [expr {$skew <= $skew_limit ? "PASS" : "FAIL"}] "macro clock skew" \
    [format "%.3f ns over %d SRAMs, worst %s to %s, so a read follows a write by the core period less %.3f ns at least (limit %.1f ns, 5%% derates, common path credited)" \
      $skew [llength $macro_pins] $write_pin $read_pin $skew $skew_limit]]
} else {
  lappend results [list FAIL "macro clock skew" "no SRAM has both A_CLK and B_CLK clocked"]
}

# A disabled cell arc hides no pair where case analysis has already disabled it. Anything else that
# set_disable_timing names counts as hiding pairs.
proc hides_paths {arguments} {
  set from ""
  set to ""
  set objects {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    switch -- [lindex $arguments $index] {
      -from {set from [lindex $arguments [incr index]]}
      -to {set to [lindex $arguments [incr index]]}
      default {lappend objects {*}[lindex $arguments $index]}
    }
  }
  if {$from eq "" || $to eq "" || [llength $objects] == 0} {
    return 1
  }
  foreach object $objects {
    if {![string match *_p_Instance $object]} {
      return 1
    }
    set arcs 0
    foreach pin [get_pins -of_objects $object] {
      if {[get_name [$pin port]] ne $from} {
        continue
      }
      foreach vertex [$pin vertices] {
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
          set edge [$edges next]
          if {[get_name [[$edge to_pin] port]] eq $to} {
            incr arcs
            if {![$edge is_disabled_constant]} {
              $edges finish
              return 1
            }
          }
        }
        $edges finish
      }
    }
    if {$arcs == 0} {
      return 1
    }
  }
  return 0
}

set disabled {}
foreach exception $exceptions {
  if {[lindex $exception 0] eq "set_disable_timing" && [hides_paths [lindex $exception 1]]} {
    lappend disabled [lindex $exception 2]
  }
}
if {[llength $disabled] > 0} {
  lappend results [list FAIL "disabled arcs" "pairs behind them are not found: [join $disabled {; }]"]
}

# What the run read, for the crossing report's header, with the buffers and inverters on the clock
# paths, of which a layout without a clock tree has only its port buffers
set tree_cells {}
foreach name [array names path_cache] {
  foreach node [lrange $path_cache($name) 1 end] {
    set instance [[dict get $pin_of $node] instance]
    if {$instance ne [sta::top_instance] && ([get_property $instance is_buffer] || [get_property $instance is_inverter])} {
      dict set tree_cells [get_full_name $instance] 1
    }
  }
}
if {[info exists ::env(REVISION)] && $::env(REVISION) ne ""} {
  set revision $::env(REVISION)
} elseif {[catch {exec git describe --always --dirty 2>/dev/null} revision]} {
  set revision unknown
}
set counts [lmap instance [lsort [dict keys $crossing]] {format %s=%d $instance [llength [dict get $crossing $instance]]}]
set channel [open $report_dir/run.txt w]
puts $channel "revision\t$revision"
foreach {key variable} {top_netlist FLAT_TOP_NETLIST partition_netlist FLAT_PARTITION_NETLIST top_spef FLAT_TOP_SPEF
                        partition_spef FLAT_PARTITION_SPEF constraints FLAT_SDC} {
  set file [setting $variable]
  puts $channel "$key\t$file"
  puts $channel "${key}_md5\t[lindex [exec md5sum $file] 0]"
}
foreach {key value} [list parasitics $::parasitics corner [setting FLAT_CORNER] mode func skew_limit_ns $skew_limit \
                       clock_buffers [dict size $tree_cells] crossing_pairs [join $counts " "]] {
  puts $channel "$key\t$value"
}
close $channel

set failed 0
foreach result $results {
  lassign $result verdict name detail
  puts "$verdict $name: $detail"
  if {$verdict ne "PASS"} {
    incr failed
  }
}
puts "[expr {$failed ? "FAIL" : "PASS"}] clock tree: $failed of [llength $results] items failed (parasitics $::parasitics)"
exit [expr {$failed > 0}]
