# First global placement, to order the scan chains by location
source flow/common/setup.tcl

open_stage scan_swap
read_constraints
set_routing_layers -signal $signal_layers

global_placement -timing_driven -routability_driven -density $placement_density
write_db $results_dir/place_global.odb
