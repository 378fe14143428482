# Worst path of each path class across the levels, with its delay split by level
# Run in sta with the FLAT_* variables of mk/checks.mk in the environment, one corner a session: setup at slow,
# hold at fast.

source [file join [file dirname [info script]] flat_design.tcl]

set corner [setting FLAT_CORNER]
set delay [dict get {slow max fast min} $corner]
set check [dict get {max setup min hold} $delay]
set report_dir [setting FLAT_REPORT_DIR]
file mkdir $report_dir
set label "[file tail $report_dir] $corner $check"

set clocks [setting FLAT_CLOCKS]
set failures [open_flat_design [setting FLAT_SDC] [expr {$clocks eq "propagated"}]]
if {[llength $failures] > 0} {
  puts "FAIL path classes $label: [join $failures {, }]"
  exit 1
}
set partitions {}
foreach partition [get_cells -filter "ref_name == [setting FLAT_PARTITION]" *] {
  lappend partitions [get_full_name $partition]
}

# Path classes
# The SRAM has a clock pin of each kind, so the crossings start at flops alone, and a scan port that is timed
# against clk_core starts none.
set srams [get_cells -hier -filter "ref_name =~ RM_IHPSG13_*"]

proc flop_clock_pins {clocks} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clocks] {
    if {![string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

set apb_inputs [get_ports {paddr* psel penable pwrite pwdata* pstrb* pprot*}]
set apb_outputs [get_ports {prdata* pready pslverr}]
set classes [dict create \
  "SRAM read" [list -from $srams] \
  crossbar [list -through [get_pins {u_pair*/*_src_valid u_pair*/*_src_data* u_pair*/*_src_flag*}] \
                 -through [get_pins {u_pair*/*_dst_valid u_pair*/*_dst_data* u_pair*/*_dst_flag*}]] \
  ready [list -through [get_pins {u_pair*/*_ready}]] \
  "request to grant" [list -through [get_pins {u_pair*/*_req_valid u_pair*/*_req_dest*}] \
                           -to [get_pins {g_output*u_allocator*/D}]] \
  configuration [list -through [get_pins {u_pair*/*_cfg_*}]] \
  "link to core" [list -from [flop_clock_pins {clk_bp clk_cab}] -to [get_clocks clk_core]] \
  "core to link" [list -from [flop_clock_pins clk_core] -to [get_clocks {clk_bp clk_cab}]] \
  "backplane PHY in" [list -from [get_ports {bp?_rx_*}]] \
  "backplane PHY out" [list -to [get_ports {bp?_tx_*}]] \
  "cable PHY in" [list -from [get_ports {cab?_rx_*}]] \
  "cable PHY out" [list -to [get_ports {cab?_tx_*}]] \
  "APB in" [list -from $apb_inputs] \
  "APB out" [list -to $apb_outputs]]

proc region {pin} {
  if {[regexp {^([^/]+)/} $pin -> instance] && $instance in $::partitions} {
    return $instance
  }
  return top
}

proc instance_of {pin} {
  return [string range $pin 0 [expr {[string last / $pin] - 1}]]
}

# One path of a full_clock_expanded report with input pins, split into its figures. The arrival section is
# the launch clock up to the startpoint's clock pin (or up to the input delay), then the data pins. The required
# section is the capture clock up to the first adjustment. A net that crosses a partition pin counts in the
# top, and a partition's share runs from or to its first or last cell pin.
proc split_path {text} {
  if {![regexp -line {^Startpoint: (\S+)} $text -> start] || ![regexp -line {^Endpoint: (\S+)} $text -> end]
      || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "unparsed path report"
  }
  set number {-?[0-9]+\.[0-9]+}
  set figures [dict create start $start end $end slack $slack external_in 0.0 external_out 0.0 crpr 0.0 \
                 uncertainty 0.0 library 0.0 segments {}]
  set section arrival
  set phase clock
  set previous {}
  foreach line [split $text "\n"] {
    if {$section eq "done"} {
      break
    }
    if {[regexp "^\\s*($number)\\s+data (arrival|required) time\\s*$" $line -> time kind]} {
      if {$kind eq "arrival" && $section eq "arrival"} {
        dict set figures arrival $time
        set section required
        set phase edge
      } elseif {$kind eq "required" && $section eq "required"} {
        dict set figures required $time
        set section done
      }
      continue
    }
    if {[regexp "^\\s*($number)\\s+($number)\\s+clock (\\S+) \\((rise|fall) edge\\)\\s*$" $line -> step time clock]} {
      dict set figures ${section}_edge $time
      dict set figures ${section}_clock $clock
      set phase clock
      set previous [list {} $time]
      continue
    }
    if {[regexp "^\\s*($number)\\s+($number)\\s+(\[\\^v\])\\s+(\\S+)\\s+\\(.*\\)\\s*$" $line -> step time edge pin]} {
      if {$section eq "arrival" && $phase eq "clock" && [instance_of $pin] eq $start} {
        dict set figures launch_clock [expr {$time - [dict get $figures arrival_edge]}]
        set phase data
      } elseif {$section eq "arrival" && $phase eq "data"} {
        lassign $previous previous_pin previous_time
        set place [region $pin]
        if {$previous_pin ne "" && [instance_of $pin] ne [instance_of $previous_pin]
            && [region $previous_pin] ne $place} {
          set place top
        }
        dict set figures segments [concat [dict get $figures segments] [list $place [expr {$time - $previous_time}]]]
      } elseif {$section eq "required" && $phase ne "clock"} {
        error "unparsed path report: pin $pin after the capture clock"
      }
      set previous [list $pin $time]
      continue
    }
    if {[regexp "^\\s*($number)\\s+($number)\\s+(?:\[\\^v\]\\s+)?(\\S.*?)\\s*$" $line -> step time text]} {
      if {$section eq "arrival" && $text eq "input external delay"} {
        dict set figures launch_clock [expr {$time - $step - [dict get $figures arrival_edge]}]
        dict set figures external_in $step
        set phase data
        set previous [list {} $time]
        continue
      }
      if {$section eq "required"} {
        set keys {"clock uncertainty" uncertainty "clock reconvergence pessimism" crpr
          "library setup time" library "library hold time" library "output external delay" external_out
          "clock source latency" {} "clock network delay (propagated)" {} "clock network delay (ideal)" {}}
        if {![dict exists $keys $text]} {
          error "unparsed path report line '[string trim $line]'"
        }
        set key [dict get $keys $text]
        if {$key ne "" && $phase eq "clock"} {
          dict set figures capture_clock [expr {$time - $step - [dict get $figures required_edge]}]
          set phase adjust
        }
        if {$key ne ""} {
          dict set figures $key [expr {[dict get $figures $key] + $step}]
        }
        set previous [list {} $time]
        continue
      }
      if {$phase eq "clock"} {
        set previous [list {} $time]
        continue
      }
      error "unparsed path report line '[string trim $line]'"
    }
  }
  foreach key {arrival required launch_clock capture_clock arrival_edge required_edge} {
    if {![dict exists $figures $key]} {
      error "unparsed path report: no $key for $start to $end"
    }
  }

  # Level shares
  set start_region [region [dict get $figures start]]
  set end_region [region [dict get $figures end]]
  # A partition's run of pins before the first top pin is the start's share, and one after the last is the
  # end's, so a path that leaves a partition and comes back, as ready does, keeps both legs apart.
  set places {}
  foreach {place step} [dict get $figures segments] {
    lappend places $place
  }
  set first_top [lsearch -exact $places top]
  set last_top [lsearch -exact -all $places top]
  set last_top [expr {[llength $last_top] ? [lindex $last_top end] : -1}]
  set shares [dict create start 0.0 top 0.0 end 0.0 other 0.0]
  set index 0
  foreach {place step} [dict get $figures segments] {
    if {$place eq "top"} {
      set share top
    } elseif {$first_top < 0 || $index < $first_top} {
      set share start
    } elseif {$index > $last_top} {
      set share end
    } else {
      set share other
    }
    dict set shares $share [expr {[dict get $shares $share] + $step}]
    incr index
  }
  dict set figures shares $shares
  dict set figures regions "$start_region to $end_region"

  # The parts must add up to the report's own totals.
  set arrival [expr {[dict get $figures arrival_edge] + [dict get $figures launch_clock]
                     + [dict get $figures external_in] + [tcl::mathop::+ {*}[dict values $shares]]}]
  set required [expr {[dict get $figures required_edge] + [dict get $figures capture_clock]
                      + [dict get $figures crpr] + [dict get $figures uncertainty] + [dict get $figures library]
                      + [dict get $figures external_out]}]
  if {abs($arrival - [dict get $figures arrival]) > 0.0015 || abs($required - [dict get $figures required]) > 0.0015} {
    error [format "path parts do not add up for %s to %s: arrival %.3f against %.3f, required %.3f against %.3f" \
      $start $end $arrival [dict get $figures arrival] $required [dict get $figures required]]
  }
  return $figures
}

# Worst path of a class over every path group
proc worst_path {through delay file} {
  set text [capture {report_checks {*}$through -path_delay $delay -group_path_count 1 -format full_clock_expanded \
                       -fields {input_pins} -digits 3}]
  set channel [open $file a]
  puts $channel $text
  close $channel
  set worst {}
  set parts [lrange [split [string map [list "Startpoint:" "\x01Startpoint:"] $text] "\x01"] 1 end]
  foreach part $parts {
    set figures [split_path $part]
    if {$worst eq "" || [dict get $figures slack] < [dict get $worst slack]} {
      set worst $figures
    }
  }
  return $worst
}

set paths_file $report_dir/${corner}_${check}_paths.rpt
close [open $paths_file w]
set rows {}
set missing {}
set violated {}
dict for {name through} $classes {
  if {[catch {worst_path $through $delay $paths_file} worst]} {
    lappend failures "$name: $worst"
    continue
  }
  if {$worst eq ""} {
    lappend missing $name
    lappend rows [list $name none]
    continue
  }
  if {[dict get $worst slack] < 0} {
    lappend violated $name
  }
  lappend rows [list $name $worst]
}

# Table
set table $report_dir/${corner}_${check}.txt
set channel [open $table w]
puts $channel "Worst $check path of each class, [setting FLAT_SDC], corner $corner"
puts $channel "Generated by scripts/path_classes.tcl in sta. Layouts [setting FLAT_PARTITION_NETLIST] and\
  [setting FLAT_TOP_NETLIST], parasitics $::parasitics."
puts $channel "Times in ns. Clocks are arrivals after their edge. A net that crosses a partition pin counts in the top."
puts $channel ""
set format "%-18s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s %8s"
puts $channel [format $format class launch capture "clk in" "ext in" start top end "clk out" crpr $check \
  "ext out" uncert slack]
puts $channel [format $format "" edge edge "" "" part "" part "" "" "" "" "" ""]
foreach row $rows {
  lassign $row name figures
  if {$figures eq "none"} {
    puts $channel [format "%-18s FAIL: no path found" $name]
    continue
  }
  set shares [dict get $figures shares]
  puts $channel [format "%-18s %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %7.3f %8.3f" $name \
    [dict get $figures arrival_edge] [dict get $figures required_edge] [dict get $figures launch_clock] \
    [dict get $figures external_in] [dict get $shares start] [dict get $shares top] [dict get $shares end] \
    [dict get $figures capture_clock] [dict get $figures crpr] [dict get $figures library] \
    [dict get $figures external_out] [dict get $figures uncertainty] [dict get $figures slack]]
  if {[dict get $shares other] != 0.0} {
    lappend failures "$name: a path through a third partition"
  }
}
puts $channel ""
puts $channel [format "%-18s %-18s %-10s %-10s %s" class levels launch capture "startpoint and endpoint"]
foreach row $rows {
  lassign $row name figures
  if {$figures eq "none"} {
    continue
  }
  puts $channel [format "%-18s %-18s %-10s %-10s %s" $name [dict get $figures regions] \
    [dict get $figures arrival_clock] [dict get $figures required_clock] [dict get $figures start]]
  puts $channel [format "%-18s %-18s %-10s %-10s %s" "" "" "" "" [dict get $figures end]]
}
close $channel

# Tab-separated copy for the documents
set channel [open $report_dir/${corner}_${check}.tsv w]
puts $channel [join {class launch_edge capture_edge launch_clock external_in start_partition top end_partition
  capture_clock crpr library external_out uncertainty slack levels startpoint endpoint} "\t"]
foreach row $rows {
  lassign $row name figures
  if {$figures eq "none"} {
    puts $channel "$name\tnone"
    continue
  }
  set shares [dict get $figures shares]
  set values [list $name]
  foreach key {arrival_edge required_edge launch_clock external_in} {
    lappend values [format %.3f [dict get $figures $key]]
  }
  foreach key {start top end} {
    lappend values [format %.3f [dict get $shares $key]]
  }
  foreach key {capture_clock crpr library external_out uncertainty slack} {
    lappend values [format %.3f [dict get $figures $key]]
  }
  lappend values [dict get $figures regions] [dict get $figures start] [dict get $figures end]
  puts $channel [join $values "\t"]
}
close $channel

if {[llength $missing] > 0} {
  lappend failures "no $check path of [join $missing {, }]"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s path classes %s: %d classes, %d with negative slack%s%s, table %s" $verdict $label \
  [llength $rows] [llength $violated] [expr {[llength $violated] ? " ([join $violated {, }])" : ""}] \
  [expr {[llength $failures] ? "; failed: [join $failures {; }]" : ""}] $table]
exit [expr {$verdict ne "PASS"}]
