# Hand-off constraints of one level, mode and corner that read without the sign-off's SDC helper
# Run in sta with the HANDOFF_* variables of mk/handoff.mk in the environment.

source [file join [file dirname [info script]] flat_design.tcl]

set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set source_sdc [setting HANDOFF_SOURCE_SDC]
set partition [expr {[info exists ::env(HANDOFF_PARTITION)] ? $::env(HANDOFF_PARTITION) : ""}]

# One corner a session, as the sign-off and flat timing time them. The helper picks its register for the
# corners of the session it runs in, and no one register sits at the mean of every corner within a few
# picoseconds of early and late latency, so each corner gets a file of its own.
set corner [setting HANDOFF_CORNER]
foreach lib [setting HANDOFF_LIBS] {
  read_liberty $lib
}
foreach netlist [setting HANDOFF_NETLISTS] {
  read_verilog $netlist
}
link_design $level

read_spef [setting HANDOFF_SPEF]
if {$partition ne ""} {
  set instances [get_cells -filter "ref_name == $partition" *]
  if {[llength $instances] == 0} {
    error "no instance of $partition in $level"
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] [setting HANDOFF_PARTITION_SPEF]
  }
}
set missing [loaded_unannotated_drivers]
if {[llength $missing] > 0} {
  error "[llength $missing] loaded drivers have no parasitics, first [lindex $missing 0]"
}

# Record what at_mean_arrival gives
# The constraints source the helper themselves, which defines its procedures anew. Each time a source
# returns, its at_mean_arrival is wrapped again, so that every call is seen.
namespace eval ::handoff {
  variable calls {}
}

proc ::handoff::recording {clock} {
  set words [::handoff::helper_at_mean_arrival $clock]
  if {[llength $words] != 4 || [lindex $words 0] ne "-clock" || [lindex $words 2] ne "-reference_pin"} {
    error "at_mean_arrival $clock gave '$words', not a clock and a reference pin"
  }
  set pin [get_full_name [lindex $words 3]]
  lappend ::handoff::calls [list $clock [lindex $words 1] $pin [mean_clock_arrival $clock]]
  return $words
}

proc ::handoff::wrap {args} {
  if {[info commands ::at_mean_arrival] eq ""} {
    return
  }
  if {[string match *::handoff::helper_at_mean_arrival* [info body ::at_mean_arrival]]} {
    return
  }
  rename ::handoff::helper_at_mean_arrival {}
  rename ::at_mean_arrival ::handoff::helper_at_mean_arrival
  proc ::at_mean_arrival {clock} { ::handoff::recording $clock }
}
proc ::handoff::helper_at_mean_arrival {args} {}
trace add execution source leave ::handoff::wrap

# Committed constraints on the routed trees, as at sign-off
set ::clock_tree_built 1
read_sdc $source_sdc

# Rewrite
# The helper's source line goes, each clock's words become a literal list with the register's clock pin,
# and the clocks are propagated without the flow's variable, since the hand-off is the routed layout.
set channel [open $source_sdc]
set text [read $channel]
close $channel

set source_pattern {(?n)^[ \t]*source[ \t]+\S*/sdc\.tcl[ \t]*\n}
if {[regsub -all $source_pattern $text "" text] != 1} {
  error "$source_sdc does not source the helper exactly once"
}

set propagated_pattern {if \{\[info exists ::clock_tree_built\] && \$::clock_tree_built\} \{\n\s*set_propagated_clock \[all_clocks\]\n\}}
if {[regsub -all $propagated_pattern $text {set_propagated_clock [all_clocks]} text] != 1} {
  error "$source_sdc does not propagate its clocks under ::clock_tree_built exactly once"
}

set call_pattern {(?n)^(\s*set\s+\w+\s+)\[at_mean_arrival\s+(\w+)\]\s*$}
set lines {}
set used 0
foreach line [split $text "\n"] {
  if {[regexp $call_pattern $line -> head clock]} {
    if {$used >= [llength $::handoff::calls]} {
      error "more at_mean_arrival lines in $source_sdc than calls in the session"
    }
    lassign [lindex $::handoff::calls $used] called name pin mean
    if {$called ne $clock} {
      error "at_mean_arrival call $used was for $called, its line names $clock"
    }
    incr used
    lappend lines [format "%s# Register nearest the mean %s arrival, %.3f ns" \
      [string range $head 0 [string first set $head]-1] $name $mean]
    lappend lines "${head}\[list -clock $name -reference_pin \[get_pins {$pin}\]\]"
    continue
  }
  lappend lines $line
}
if {$used != [llength $::handoff::calls]} {
  error "$used at_mean_arrival lines in $source_sdc against [llength $::handoff::calls] calls in the session"
}
set text [join $lines "\n"]

# Nothing of the helper may remain outside comments.
set code [regsub -all -line {#.*$} $text ""]
if {[regexp {(^|[\n;\[\{])\s*source\s} $code]} {
  error "the rewritten constraints still source a file"
}
foreach word {at_mean_arrival mean_clock_arrival clock_arrival clock_tree_built /opt/signoff} {
  if {[string first $word $code] >= 0} {
    error "the rewritten constraints still hold $word"
  }
}

# Header
set title [lindex [split $text "\n"] 0]
set body [join [lrange [split $text "\n"] 1 end] "\n"]
set output [setting HANDOFF_OUT]
set channel [open $output.new w]
puts $channel $title
puts $channel "# Generated by scripts/handoff_sdc.tcl from constraints/[file tail $source_sdc] at commit [setting REVISION],"
puts $channel "# on the routed netlist with the sign-off parasitics of the $corner corner, for timing at that corner. A port"
puts $channel "# delay that counts from the mean clock arrival names the register clock pin that the sign-off's helper picks."
puts -nonewline $channel $body
close $channel
file rename -force $output.new $output

foreach call $::handoff::calls {
  lassign $call clock name pin mean
  puts [format "reference of %s at %s: %s, mean arrival %.3f ns" $clock $corner $pin $mean]
}
puts "handoff sdc $level $mode $corner: [llength $::handoff::calls] clock references written to $output"
