# Fill, the final database, DEF and netlist, and the routed reports
source flow/common/setup.tcl
source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/reports.tcl
source flow/common/fill.tcl

set extraction_rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
open_stage eco
set ::clock_tree_built 1
read_constraints

filler_placement $fill_cells
global_connect
check_placement -verbose

# Metal fill
# The rules file is written at run time from the kit's filler rules. Fill goes into the core, clear of every
# shape of the level and of its partitions, whose abstracts block Metal1 to TopMetal1 over their whole outline.
write_fill_rules $results_dir/fill_rules.json
density_fill -rules $results_dir/fill_rules.json
check_fill_outside_blocks
report_fill $reports_dir/final_fill.rpt

# Extraction drops the router's patches, so the layout is written first.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# Reports
extract_parasitics -for_timing
report_corner_timing $reports_dir/final_timing.rpt
report_clock_latencies $reports_dir/final_clocks.rpt $clock_report_clocks $partition_masters
report_crossing_skew $reports_dir/final_clocks.rpt $crossing_clock_pairs
foreach master $partition_masters {
  report_partition_clocks $reports_dir/final_clocks.rpt $master
}
drt::check_drc -output_file $reports_dir/final_drc.rpt
check_antennas -report_file $reports_dir/final_antennas.rpt
report_wire_length -summary -detailed_route > $reports_dir/final_wire_length.rpt
report_design_area > $reports_dir/final_area.rpt
report_utilization $reports_dir/final_utilization.rpt
report_cell_usage -verbose > $reports_dir/final_cells.rpt
report_unconnected_supplies $reports_dir/final_supplies.rpt
check_floating_inputs $reports_dir/final_floating.rpt
report_macro_legality $reports_dir/final_macros.rpt
