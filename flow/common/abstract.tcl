# Abstract and slow timing view of a placed partition, for the top
source flow/common/setup.tcl

open_stage place

# The view's arcs must not carry the driving cell of the partition's own constraints, which the
# top replaces with its real drivers.
set constraints [open $::env(SDC_FILE)]
set lines [split [read $constraints] "\n"]
close $constraints
set view_constraints $::env(VIEWS_DIR)/view_constraints.sdc
set channel [open $view_constraints w]
foreach line $lines {
  if {![regexp {^\s*set_driving_cell\M} $line]} {
    puts $channel $line
  }
}
close $channel
read_sdc $view_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$level.lef
write_timing_model -library_name ${level}_slow $::env(VIEWS_DIR)/${level}_slow.lib
