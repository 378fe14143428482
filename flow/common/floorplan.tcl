# Floorplan and power grid
source flow/common/setup.tcl
source flow/common/kit.tcl
source flow/common/pins.tcl
source flow/common/groups.tcl

open_netlist $results_dir/synth.v
read_constraints
source flow/$level/floorplan.tcl

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
report_design_area
write_db $results_dir/floorplan.odb
