# ECO on the routed database: the level's edits, then an incremental route of the nets they touched
source flow/common/setup.tcl
source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/reports.tcl
source flow/common/routing.tcl

set extraction_rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
open_stage route
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $signal_layers
apply_layer_adjustments
extract_parasitics -for_timing
report_corner_timing $reports_dir/eco_timing_before.rpt

# Cells before the edits, with their masters, places and nets
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
}

global_route -start_incremental
source flow/$level/eco.tcl
detailed_placement

# Wires of every net whose pins changed or moved are taken out, so the router draws them anew.
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 2] eq $state} {
    dict unset before $name
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
  dict unset before $name
}
dict for {name state} $before {
  foreach net_name [lindex $state 3] {
    dict set touched $net_name 1
  }
}
set rewired 0
foreach net_name [dict keys $touched] {
  set net [$block findNet $net_name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: [dict size $touched] nets touched, $rewired wires taken out"
global_route -end_incremental

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -output_drc $reports_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
check_antennas -report_file $reports_dir/eco_antennas.rpt
global_connect

write_db $results_dir/eco.odb
