# kuskokwim_xbar_6p5 settings: the top of the 6.5 ns grade
# The grade is the base top in the same outline, with the same pins and floorplan: it takes the base's settings
# and changes only those that follow the core clock period. Its netlist carries the base's module name, so the
# stages that name the level by its module use the base's scripts.
source flow/kuskokwim_xbar/setup.tcl
set level kuskokwim_xbar
set grade_period 6.5

# Spare cells: the reach of the partition's grade, from a tenth of 6.5 ns (flow/port_pair_6p5/setup.tcl)
set spare_reach 181.0
