# Placement with the stitched chains: global again, repair, detailed
source flow/common/setup.tcl
source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/reports.tcl

open_stage scan_stitch
read_constraints
set_routing_layers -signal $signal_layers

source flow/common/spares.tcl
global_placement -incremental -timing_driven -routability_driven -density $placement_density
add_spares_for_far_registers
write_spare_plan $reports_dir/spare_plan.rpt
estimate_parasitics -placement

# Port buffers and electrical repair
# Ports under case analysis (scan_mode) are buffered too, and scan enable gets its buffer tree here.
buffer_ports -buffer_cell $port_buffer_cell
repair_design -case_ports
detailed_placement
check_placement -verbose
report_spare_placement $reports_dir/place_spares.rpt
estimate_parasitics -placement

# Reports
report_design_area > $reports_dir/place_area.rpt
report_cell_usage -verbose > $reports_dir/place_cells.rpt
check_setup -verbose > $reports_dir/place_check_setup.rpt
check_setup -unconstrained_endpoints -no_clock -verbose > $reports_dir/place_unconstrained.rpt
set_aside_spare_clocks $reports_dir/place_unconstrained.rpt $reports_dir/place_spare_clocks.rpt
report_macro_legality $reports_dir/place_macros.rpt
report_unconnected_supplies $reports_dir/place_supplies.rpt
report_stage_timing $reports_dir/place_timing.rpt

write_db $results_dir/place.odb
write_def $results_dir/place.def
write_verilog $results_dir/place.v
