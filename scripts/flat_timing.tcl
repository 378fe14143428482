# Flat timing of the top with its partitions, one mode and corner a session
# Run in sta with the FLAT_* variables of mk/checks.mk in the environment.

source [file join [file dirname [info script]] flat_design.tcl]

set mode [setting FLAT_MODE]
set corner [setting FLAT_CORNER]
set label "$mode $corner"
set report_dir [setting FLAT_REPORT_DIR]
file mkdir $report_dir

# Clocks propagate once the layout has a tree. Before that they stay ideal, since a clock net that still
# drives every register unbuffered gives no meaningful latency.
set clocks [setting FLAT_CLOCKS]
set failures [open_flat_design [setting FLAT_SDC] [expr {$clocks eq "propagated"}]]
if {[llength $failures] > 0} {
  puts "FAIL flat timing $label: [join $failures {, }]"
  exit 1
}

# Worst paths of the whole design
set paths $report_dir/${mode}_${corner}_paths.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock -digits 3 > $paths
report_checks -path_delay min -group_path_count 10 -sort_by_slack -format full_clock -digits 3 >> $paths

# Paths across the levels in the core-cycle budget: source register to staging register through the
# crossbar, request to the allocator's grant registers, and ready back to the source
set groups [dict create \
  crossbar [list -through [get_pins {u_pair*/*_src_valid u_pair*/*_src_data* u_pair*/*_src_flag*}] \
                 -through [get_pins {u_pair*/*_dst_valid u_pair*/*_dst_data* u_pair*/*_dst_flag*}]] \
  request  [list -through [get_pins {u_pair*/*_req_valid u_pair*/*_req_dest*}] -to [get_pins {g_output*u_allocator*/D}]] \
  ready    [list -through [get_pins {u_pair*/*_ready}]]]

proc worst_path {through delay file} {
  set text [capture {report_checks {*}$through -path_delay $delay -format full_clock -digits 3}]
  set channel [open $file a]
  puts $channel $text
  close $channel
  if {[string trim $text] eq "" || [regexp {No paths found} $text]} {
    return {}
  }
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    error "unparsed path report"
  }
  list $slack $start $end
}

set figures {}
set budget_report $report_dir/${mode}_${corner}_budget.rpt
close [open $budget_report w]
foreach {name through} $groups {
  foreach {delay kind} {max setup min hold} {
    set worst [worst_path $through $delay $budget_report]
    if {[llength $worst] == 0} {
      lappend failures "no $kind path of the $name"
      lappend figures "$name $kind none"
      continue
    }
    lassign $worst slack start end
    lappend figures [format "%s %s %.3f (%s to %s)" $name $kind $slack $start $end]
  }
}

# Slack of the whole design
set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
if {$setup_wns > 1e6 || $hold_wns > 1e6} {
  lappend failures "no constrained path"
}
if {$setup_wns < 0} {
  lappend failures "setup"
}
if {$hold_wns < 0} {
  lappend failures "hold"
}

set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s flat timing %s: setup WNS %.3f TNS %.3f, hold WNS %.3f TNS %.3f ns (clocks %s; parasitics %s)%s" \
  $verdict $label $setup_wns $setup_tns $hold_wns $hold_tns $clocks $::parasitics \
  [expr {[llength $failures] ? "; failed: [join $failures {, }]" : ""}]]
puts "worst paths $label: [join $figures {; }]"
exit [expr {$verdict ne "PASS"}]
