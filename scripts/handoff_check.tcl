# Hand-off views of the top at the slow corner against one mode's hand-off constraints
# Run in sta with the HANDOFF_* variables of mk/handoff.mk in the environment. Every finding is printed as a
# warning, and the make target fails on any.

source [file join [file dirname [info script]] flat_design.tcl]

set mode [setting HANDOFF_MODE]
set top [setting HANDOFF_TOP]
set partition [setting HANDOFF_PARTITION]

# The session must not see the sign-off's helper nor the committed constraints.
foreach path [setting HANDOFF_HIDDEN] {
  if {[llength [glob -nocomplain -directory $path *]] > 0} {
    puts "Error: $path can be read in this session"
  }
}
puts "session: [join [lsort [array names ::env]] { }] in the environment, [join [setting HANDOFF_HIDDEN] { and }] empty"

# Views
foreach lib [setting HANDOFF_LIBS] {
  read_liberty $lib
}
read_verilog [setting HANDOFF_NETLIST]
link_design $top

# Parasitics of the top, and of the partition at each of its instances
read_spef [setting HANDOFF_TOP_SPEF]
set instances [get_cells -filter "ref_name == $partition" *]
if {[llength $instances] == 0} {
  puts "Error: no instance of $partition in $top"
  exit 1
}
foreach instance $instances {
  read_spef -path [get_full_name $instance] [setting HANDOFF_PARTITION_SPEF]
}

# Hand-off constraints
# They propagate the routed trees themselves and may source no file nor define the sign-off's procedures.
# An error stops the constraints where it stands, and check_setup still runs on what was read, so that the log
# shows what the error left unconstrained.
set sdc [setting HANDOFF_SDC]
set ::sourced {}
proc note_source {command operation} {
  lappend ::sourced [file normalize [lindex $command end]]
}
trace add execution source enter note_source
if {[catch {read_sdc $sdc} message]} {
  puts "Error: the constraints stop at: $message"
}
trace remove execution source enter note_source
foreach file [lsearch -all -inline -not -exact $::sourced [file normalize $sdc]] {
  puts "Error: the constraints source $file"
}
foreach command {at_mean_arrival mean_clock_arrival} {
  if {[info commands $command] ne ""} {
    puts "Error: the constraints define $command"
  }
}

check_setup -verbose -multiple_clock -loops -generated_clocks

# Unclocked registers
# A spare flop has its clock pin on a tie-low cell, so it is unclocked by design. Those pins are listed apart, and
# every other unclocked register is a finding.
set report [capture {check_setup -verbose -no_clock}]
set unclocked {}
set counted 0
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:are|is) (\d+) unclocked register/latch pins?\.$} $line -> counted]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    lappend unclocked $name
  } elseif {[string trim $line] ne ""} {
    puts "Error: unparsed line of the unclocked register check: $line"
  }
}
if {$counted != [llength $unclocked]} {
  puts "Error: the unclocked register check counts $counted pins and lists [llength $unclocked]"
}
set spare_clocks {}
set findings {}
foreach name $unclocked {
  set tied 0
  if {[regexp {(^|/)spare_[^/]*/CLK$} $name]} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $name]] -filter "direction == output"] {
      if {[get_property [get_cells -of_objects $driver] ref_name] eq "sg13g2_tielo"} {
        set tied 1
      }
    }
  }
  if {$tied} {
    lappend spare_clocks $name
  } else {
    lappend findings $name
  }
}
puts "Spare flop clock pins on a tie-low cell, unclocked as they must be: [llength $spare_clocks]"
if {[llength $findings] > 0} {
  puts "Warning: There are [llength $findings] unclocked register/latch pins."
  foreach name $findings {
    puts "  $name"
  }
}

# Unconstrained endpoints
# A forwarded clock's output port is the source of its generated clock and carries no data, so it takes no
# output delay. Those ports are listed apart, and every other endpoint without constraints is a finding.
set clock_outputs {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [get_ports -quiet [get_full_name $source]]
    if {$port ne "" && [get_property $port direction] eq "output"} {
      lappend clock_outputs [get_full_name $port]
    }
  }
}
set report [capture {check_setup -verbose -unconstrained_endpoints}]
set endpoints {}
set counted 0
foreach line [split $report "\n"] {
  if {[regexp {^Warning: There (?:are|is) (\d+) unconstrained endpoints?\.$} $line -> counted]} {
    continue
  }
  if {[regexp {^  (\S+)$} $line -> name]} {
    lappend endpoints $name
  } elseif {[string trim $line] ne ""} {
    puts "Error: unparsed line of the unconstrained endpoint check: $line"
  }
}
if {$counted != [llength $endpoints]} {
  puts "Error: the unconstrained endpoint check counts $counted endpoints and lists [llength $endpoints]"
}
set findings {}
set forwarded {}
foreach name $endpoints {
  if {$name in $clock_outputs} {
    lappend forwarded $name
  } else {
    lappend findings $name
  }
}
puts "Forwarded clock outputs without output delay, as they must be: [lsort $forwarded]"
if {[llength $findings] > 0} {
  puts "Warning: There are [llength $findings] unconstrained endpoints."
  foreach name $findings {
    puts "  $name"
  }
}

# Loaded nets without parasitics
# Unread inputs and open outputs drive no load, so they need none.
if {[catch {loaded_unannotated_drivers} missing]} {
  puts "Error: $missing"
  exit 1
}
if {[llength $missing] > 0} {
  puts "Warning: [llength $missing] loaded drivers have no parasitics"
  foreach name $missing {
    puts "  $name"
  }
}

puts "handoff check $mode done: [llength $instances] instances of $partition, [llength $missing] loaded drivers without parasitics"
