# One view of a routed partition for the top: its abstract, or its timing view at the one corner loaded
source flow/common/setup.tcl

open_stage final
set view $::env(VIEW)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$level.lef
  exit
}

# The view's arcs must not carry the driving cell of the partition's own constraints, which the
# top replaces with its real drivers.
set constraints [open $::env(SDC_FILE)]
set lines [split [read $constraints] "\n"]
close $constraints
set view_constraints $::env(VIEWS_DIR)/view_constraints_$view.sdc
set channel [open $view_constraints w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $channel $line
  }
}
close $channel

# The view carries the tree's own latency, so the top can build its trunks to it.
set ::clock_tree_built 1
read_sdc $view_constraints

# The sign-off's extraction leaves the metal fill out, so the view does too, and the top is built against the
# loads that the sign-off times.
foreach fill [[ord::get_db_block] getFills] {
  odb::dbFill_destroy $fill
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_extraction_rules_file $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
extract_parasitics -for_timing
write_timing_model -library_name ${level}_$view $::env(VIEWS_DIR)/${level}_$view.lib
