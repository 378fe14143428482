# Clock tree, then timing repair with the propagated clocks and detailed placement
source flow/common/setup.tcl
source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/reports.tcl

set extraction_rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
open_stage place
read_constraints func

# The cell groups guided placement only. The tree's and the repairs' buffers join no group, and the placer keeps
# them out of the groups' regions, so the regions end here and those buffers can stand where their nets need them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
set_routing_layers -signal $signal_layers
estimate_parasitics -placement

source flow/$level/clock.tcl
detailed_placement
estimate_parasitics -placement
report_clock_latencies $reports_dir/cts_clock_tree.rpt $clock_report_clocks $partition_masters

# Port budgets follow the tree once the constraints are read again.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_stage_timing $reports_dir/cts_timing_before_repair.rpt "clocks propagated"

repair_design
repair_timing -setup -setup_margin $setup_margin
set_crossing_hold_uncertainty
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Reports
report_clock_latencies $reports_dir/cts_clocks.rpt $clock_report_clocks $partition_masters
report_crossing_skew $reports_dir/cts_clocks.rpt $crossing_clock_pairs
foreach master $partition_masters {
  report_partition_clocks $reports_dir/cts_clocks.rpt $master
}
report_corner_timing $reports_dir/cts_timing.rpt
report_design_area > $reports_dir/cts_area.rpt
report_utilization $reports_dir/cts_utilization.rpt
report_unconnected_supplies $reports_dir/cts_supplies.rpt
check_floating_inputs $reports_dir/cts_floating.rpt

write_db $results_dir/cts.odb
