# port_pair_6p5 settings: the partition of the 6.5 ns grade
# The grade is the base partition in the same outline and floorplan, with the same pin groups: it takes the base's
# settings and changes only those that follow the core clock period. Its netlist, abstract and timing views carry
# the base's module name, so the stages and views that name the level by its module use the base's scripts.
source flow/port_pair/setup.tcl
set level port_pair

# Spare cells
# The reach follows the base's derivation with the output transition held to a tenth of 6.5 ns. Read between its
# slew and load points, the o21ai_1 slow table gives 40.7 fF at 0.65 ns for a 0.2 ns input, which leaves 37.7 fF
# of wire after the 3 fF of the gate driven, or 184 um at 0.205 fF/um. The flow holds the spares to 181 um, a little
# inside that.
set spare_reach 181.0

# Utilization
# The repaired RTL and the repair at 6.5 ns took the partition to 54.1%, past the 2 points that the outline allows
# about its 52%. After the route stage's repair, cells with slack to spare go back to smaller sizes, which returns
# about 1,500 um2. They keep 0.1 ns of setup in hand: without it the sign-off's extraction missed by 0.017 ns.
set recover_power_percent 100
set recover_power_margin 0.1
