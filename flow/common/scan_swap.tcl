# Scan flop swap
source flow/common/setup.tcl
source flow/common/kit.tcl
source flow/common/scan.tcl

open_stage floorplan
read_constraints

set swapped [swap_scan_flops]
global_connect
puts "Scan: $swapped flops swapped for scan flops"
report_design_area
write_db $results_dir/scan_swap.odb
