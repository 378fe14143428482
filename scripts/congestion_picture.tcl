# Congestion map of a level's global routes, in openroad with an offscreen display
# The map is drawn from openroad's own global route of the placement that the flow routed, with the flow's
# layers and capacity adjustments.
source flow/$::env(LEVEL)/setup.tcl
source flow/common/routing.tcl

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set_routing_layers -signal $signal_layers
apply_layer_adjustments
global_route -allow_congestion

gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing [file rootname $::env(PICTURE_OUT)].csv

set die [[ord::get_db_block] getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { ord::dbu_to_microns $value }] \
  -width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1000}] $::env(PICTURE_OUT)
