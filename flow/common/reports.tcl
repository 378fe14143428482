# Timing reports of a stage

proc report_stage_timing {file {clocks "clocks ideal"}} {
  set channel [open $file w]
  puts $channel "Setup at the slow corner, with derates and uncertainty, $clocks"
  close $channel
  foreach clock [all_clocks] {
    report_checks -path_delay max -path_group [get_name $clock] -group_path_count 1 -format end >> $file
  }
  report_worst_slack -max -digits 3 >> $file
  report_tns -digits 3 >> $file
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format end -digits 3 >> $file
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -slack_max 0 \
    -fields {slew capacitance fanout} -digits 3 >> $file
}

# Worst slack and total negative slack of one side at one corner, in ns
proc corner_slack {side corner} {
  set scene_option {}
  if {[llength $::timing_scenes] > 1} {
    set scene_option [list -scenes $corner]
  }
  set ends [find_timing_paths -path_delay $side {*}$scene_option -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0.0]
  set worst [lindex [find_timing_paths -path_delay $side {*}$scene_option -group_path_count 1 -sort_by_slack] 0]
  set total 0.0
  foreach end $ends {
    set total [expr {$total + [$end slack] * 1e9}]
  }
  set worst_text none
  if {$worst ne ""} {
    set worst_text [format %.3f [expr {[$worst slack] * 1e9}]]
  }
  list $worst_text [format %.3f $total] [llength $ends]
}

# Setup and hold at each corner, the worst paths, and the limits of slew, capacitance and fanout
proc report_corner_timing {file {clocks "clocks propagated"}} {
  set channel [open $file w]
  puts $channel "Setup and hold with derates and uncertainty, $clocks"
  puts $channel [format "%-10s %-6s %10s %10s %10s" scene check worst total failing]
  foreach corner $::timing_scenes {
    foreach {side check} {max setup min hold} {
      puts $channel [format "%-10s %-6s %10s %10s %10s" $corner $check {*}[corner_slack $side $corner]]
    }
  }
  close $channel
  foreach corner $::timing_scenes {
    set scene_option {}
    if {[llength $::timing_scenes] > 1} {
      set scene_option [list -scenes $corner]
    }
    foreach side {max min} {
      report_checks -path_delay $side {*}$scene_option -group_path_count 5 -sort_by_slack -format end \
        -digits 3 >> $file
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  report_checks -path_delay max -group_path_count 3 -slack_max 0 -fields {slew capacitance fanout} \
    -digits 3 >> $file
  report_checks -path_delay min -group_path_count 3 -slack_max 0 -digits 3 >> $file
}

# Utilization: standard-cell area, fill excluded, over the core less the macros and their halos
proc report_utilization {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [macro_instances] {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    lassign {0 0 0 0} left bottom right top
    if {$halo ne "NULL"} {
      set left [$halo xMin]
      set bottom [$halo yMin]
      set right [$halo xMax]
      set top [$halo yMax]
    }
    lappend boxes [list [expr {max([$box xMin] - $left, [$core xMin])}] [expr {max([$box yMin] - $bottom, [$core yMin])}] \
      [expr {min([$box xMax] + $right, [$core xMax])}] [expr {min([$box yMax] + $top, [$core yMax])}]]
  }

  # Union of the kept-out boxes, on the grid of their edges
  set xs [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 0] [lindex $box 2] }]]]
  set ys [lsort -integer -unique [concat {*}[lmap box $boxes { list [lindex $box 1] [lindex $box 3] }]]]
  set kept_out 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [lindex $xs $i]
      set y [lindex $ys $j]
      foreach box $boxes {
        if {$x >= [lindex $box 0] && $x < [lindex $box 2] && $y >= [lindex $box 1] && $y < [lindex $box 3]} {
          set kept_out [expr {$kept_out + [db_microns [expr {[lindex $xs $i+1] - $x}]] \
                                        * [db_microns [expr {[lindex $ys $j+1] - $y}]]}]
          break
        }
      }
    }
  }
  set core_area [expr {[db_microns [$core dx]] * [db_microns [$core dy]]}]
  set cells 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      incr cells
    }
  }
  set cell_area [standard_cell_area]
  set channel [open $file w]
  puts $channel [format "standard cells: %d" $cells]
  puts $channel [format "standard-cell area: %.0f um2" $cell_area]
  puts $channel [format "core area: %.0f um2" $core_area]
  puts $channel [format "macros and halos: %.0f um2" $kept_out]
  puts $channel [format "utilization: %.1f%%" [expr {100.0 * $cell_area / ($core_area - $kept_out)}]]
  close $channel
}
