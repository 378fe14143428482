# Worst slack of one level, mode and corner, read with the hand-off constraints or with the committed ones
# Run in sta with the TIMING_* variables of mk/handoff.mk in the environment.

source [file join [file dirname [info script]] flat_design.tcl]

set level [setting TIMING_LEVEL]
set side [setting TIMING_SIDE]
set label "$level [setting TIMING_MODE] [setting TIMING_CORNER] $side"
set partition [expr {[info exists ::env(TIMING_PARTITION)] ? $::env(TIMING_PARTITION) : ""}]
set sdc [setting TIMING_SDC]

proc fail {message} {
  puts "FAIL handoff timing $::label: $message"
  exit 1
}

# Helper kept out
# The hand-off side runs where the sign-off's folder is hidden, and must define none of its procedures.
set helper_commands {at_mean_arrival mean_clock_arrival}
if {$side eq "handoff"} {
  foreach path [setting TIMING_HIDDEN] {
    if {[llength [glob -nocomplain -directory $path *]] > 0} {
      fail "$path can be read in this session"
    }
  }
  puts "session: [join [lsort [array names ::env]] { }] in the environment, [join [setting TIMING_HIDDEN] { and }] empty"
}

# Design
foreach file [concat [setting TIMING_LIBS] [setting TIMING_NETLISTS] [setting TIMING_SPEF] $sdc] {
  if {![file readable $file]} {
    fail "cannot read $file"
  }
}
foreach lib [setting TIMING_LIBS] {
  read_liberty $lib
}
foreach netlist [setting TIMING_NETLISTS] {
  read_verilog $netlist
}
link_design $level

read_spef [setting TIMING_SPEF]
if {$partition ne ""} {
  set instances [get_cells -filter "ref_name == $partition" *]
  if {[llength $instances] == 0} {
    fail "no instance of $partition in $level"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] [setting TIMING_PARTITION_SPEF]
  }
}

# Constraints
# The committed ones place their port delays by the helper once the tree is built. The hand-off ones
# propagate their clocks themselves and read in a session that sets nothing.
if {$side eq "committed"} {
  set ::clock_tree_built 1
}
set ::sourced {}
proc note_source {command operation} {
  lappend ::sourced [file normalize [lindex $command end]]
}
trace add execution source enter note_source
if {[catch {capture {read_sdc $sdc}} messages]} {
  fail "the constraints stop at: $messages"
}
trace remove execution source enter note_source
set sourced [lsearch -all -inline -not -exact $::sourced [file normalize $sdc]]
puts -nonewline $messages
if {[regexp -line {^(Warning|Error).*$} $messages warning]} {
  fail "the constraints do not read cleanly: $warning"
}
if {$side eq "handoff"} {
  if {[llength $sourced] > 0} {
    fail "the constraints source [join $sourced {, }]"
  }
  foreach command $helper_commands {
    if {[info commands $command] ne ""} {
      fail "the constraints defined $command"
    }
  }
}

set missing [loaded_unannotated_drivers]
if {[llength $missing] > 0} {
  fail "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
}

# Worst slack of the whole level, and of the paths from its inputs and to its outputs, which the port
# delays set
proc worst {delay args} {
  set ends [find_timing_paths -path_delay $delay {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return none
  }
  set slacks [lmap end $ends { get_property $end slack }]
  format %.4f [tcl::mathfunc::min {*}$slacks]
}

set figures [list \
  setup [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]] \
  hold [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd min]]] \
  input_setup [worst max -from [all_inputs]] \
  input_hold [worst min -from [all_inputs]] \
  output_setup [worst max -to [all_outputs]] \
  output_hold [worst min -to [all_outputs]]]
foreach {name value} [lrange $figures 0 3] {
  if {$value > 1e6} {
    fail "no constrained path for $name"
  }
}
puts "slack $label: $figures"
