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

# The view gives each clock pin's latency as its shortest and longest clock tree paths, and the top pads its
# branches to the middle of the two. The partition levels its trees by their mean arrival, and a few late or early
# registers move the middle away from the mean, by a different amount on each tree. The top adds each pin's
# difference, written here from the same session at the view's own corner.
if {[info exists ::env(LATENCY_FILE)]} {
  source flow/common/clock.tcl
  set channel [open $::env(LATENCY_FILE) w]
  puts $channel "# Mean clock latency of the registers of $level less the middle of its clock tree paths in the"
  puts $channel "# timing view ${level}_$view.lib, for each clock pin, in ns. Written by flow/common/abstract.tcl."
  foreach port [all_inputs] {
    set clock [get_clocks -quiet [get_name $port]]
    if {[llength $clock] == 0} {
      continue
    }
    set clock_name [get_name $clock]
    set mean [expr {[mean_clock_arrival_of [clock_sinks $clock_name]] - [clock_arrival $port $clock_name]}]
    set middle [view_clock_latency $::env(VIEWS_DIR)/${level}_$view.lib [get_name $port] \
      [get_property $port slew_max_rise]]
    puts $channel [format "%s %.4f" [get_name $port] [expr {$mean - $middle}]]
  }
  close $channel
}
