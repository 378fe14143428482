# port_pair_6p5 settings: the partition of the 6.5 ns grade
# The grade is the base partition in the same outline, with the same pins and floorplan: it takes the base's
# settings and changes only those that follow the core clock period. Its netlist, abstract and timing views carry
# the base's module name, so the stages and views that name the level by its module use the base's scripts.
source flow/port_pair/setup.tcl
set level port_pair
set grade_period 6.5

# Spare cells
# The reach follows the base's derivation (specification, Spare cells) with the output transition held to a tenth
# of 6.5 ns: the o21ai_1 table gives 40.1 fF at 0.65 ns for a 0.2 ns input, and less the 3 fF of the gate that it
# drives, 37.1 fF is 181 um of wire at 0.205 fF/um.
set spare_reach 181.0
