# Detailed route
source flow/common/setup.tcl
source flow/common/kit.tcl
source flow/common/reports.tcl

set extraction_rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
open_stage grt
set ::clock_tree_built 1
read_constraints
lassign [split $signal_layers -] bottom_layer top_layer

detailed_route -output_drc $reports_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $reports_dir/route_antennas.rpt
report_wire_length -summary -detailed_route > $reports_dir/route_wire_length.rpt

write_db $results_dir/route.odb
