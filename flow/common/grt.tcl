# Global route, timing repair on the global routes, antenna repair
source flow/common/setup.tcl
source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/reports.tcl
source flow/common/routing.tcl

set extraction_rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
open_stage cts
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers
apply_layer_adjustments

set diodes [add_input_diodes]
detailed_placement
global_connect
puts "Antenna diodes at the inputs: $diodes"

# The route must end without overflow. The router accepts overflow where free tracks remain, and writes its
# congestion report only then, so a report stops the stage here.
file delete $reports_dir/grt_congestion.rpt
global_route -congestion_report_file $reports_dir/grt_congestion.rpt -verbose
if {[file exists $reports_dir/grt_congestion.rpt]} {
  error "global route overflow: see $reports_dir/grt_congestion.rpt"
}
estimate_parasitics -global_routing
report_corner_timing $reports_dir/grt_timing_before_repair.rpt

# Repair
# The tree's repair left margin for the wires, so little remains to do here.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin
set_crossing_hold_uncertainty
repair_timing -hold -hold_margin $route_hold_margin
if {[info exists recover_power_percent]} {
  repair_timing -recover_power $recover_power_percent -setup_margin $recover_power_margin
}
detailed_placement
global_route -end_incremental

# Antennas
# The repair places its diodes and updates their routes itself.
repair_antennas $antenna_cell -ratio_margin 10
check_placement -verbose
global_connect
check_antennas -report_file $reports_dir/grt_antennas.rpt
estimate_parasitics -global_routing

# Reports
report_corner_timing $reports_dir/grt_timing.rpt
report_clock_latencies $reports_dir/grt_clocks.rpt $clock_report_clocks $partition_masters
report_crossing_skew $reports_dir/grt_clocks.rpt $crossing_clock_pairs
foreach master $partition_masters {
  report_partition_clocks $reports_dir/grt_clocks.rpt $master
}
report_wire_length -summary -global_route > $reports_dir/grt_wire_length.rpt
report_design_area > $reports_dir/grt_area.rpt
report_utilization $reports_dir/grt_utilization.rpt
report_unconnected_supplies $reports_dir/grt_supplies.rpt

write_guides $results_dir/grt.guide
write_db $results_dir/grt.odb
write_def $results_dir/grt.def
