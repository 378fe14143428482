# Timing reports of a stage

proc report_stage_timing {file} {
  set channel [open $file w]
  puts $channel "Setup at the slow corner, with derates and uncertainty, clocks ideal"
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
