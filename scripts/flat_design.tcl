# The top linked with its partitions' netlists and parasitics, for the flat timing and clock scripts
# Sourced in sta, with the FLAT_* variables of mk/checks.mk in the environment.

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
  return $::env($name)
}

# Report output of a script as a string. Unlike with_output_to_variable, the script runs in the
# caller's scope and its errors are raised, not swallowed.
proc capture {script} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $script} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  return $text
}

# The parasitics script notes how it got each SPEF in a file beside it. A SPEF from elsewhere counts
# as given.
proc parasitics_kind {spef} {
  if {![file readable $spef.kind]} {
    return given
  }
  set channel [open $spef.kind]
  set kind [string trim [read $channel]]
  close $channel
  return $kind
}

# The failures in reading the design, its parasitics and its constraints, none when all read cleanly
# Drivers of loaded nets without parasitics, or an error on a report that can't be read. Unread ports and
# outputs left open have no load and need no parasitics.
proc loaded_unannotated_drivers {} {
  set annotation [capture {report_parasitic_annotation -report_unannotated}]
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    error "unparsed annotation report"
  }
  set missing {}
  foreach line [lrange [split $annotation "\n"] 1 end] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [[sta::top_instance] find_pin $name]
    }
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} {
      continue
    }
    set connected [$net connected_pin_iterator]
    while {[$connected has_next]} {
      if {[[$connected next] is_load]} {
        lappend missing $name
        break
      }
    }
    $connected finish
  }
  return $missing
}

proc open_flat_design {sdc propagated} {
  foreach file [concat [setting FLAT_LIBS] [setting FLAT_PARTITION_NETLIST] [setting FLAT_TOP_NETLIST] \
                  [setting FLAT_PARTITION_SPEF] [setting FLAT_TOP_SPEF] $sdc] {
    if {![file readable $file]} {
      return [list "cannot read $file"]
    }
  }

  foreach lib [setting FLAT_LIBS] {
    read_liberty $lib
  }
  read_verilog [setting FLAT_PARTITION_NETLIST]
  read_verilog [setting FLAT_TOP_NETLIST]
  link_design [setting FLAT_TOP]

  set partitions [get_cells -filter "ref_name == [setting FLAT_PARTITION]" *]
  if {[llength $partitions] == 0} {
    return [list "no instance of [setting FLAT_PARTITION] in [setting FLAT_TOP]"]
  }

  read_spef [setting FLAT_TOP_SPEF]
  foreach partition $partitions {
    read_spef -path [get_full_name $partition] [setting FLAT_PARTITION_SPEF]
  }
  set ::parasitics "top [parasitics_kind [setting FLAT_TOP_SPEF]], partition [parasitics_kind [setting FLAT_PARTITION_SPEF]]"

  set ::clock_tree_built $propagated
  set messages [capture {read_sdc $sdc}]
  puts -nonewline $messages
  if {[regexp -line {^(Warning|Error).*$} $messages warning]} {
    return [list "the constraints do not read cleanly on the flat netlist: $warning"]
  }

  # Every driven net with a load must be annotated, or its delay is a guess.
  if {[catch {loaded_unannotated_drivers} ::unannotated]} {
    return [list $::unannotated]
  }
  if {[llength $::unannotated] > 0} {
    return [list "[llength $::unannotated] loaded nets without parasitics, first [lindex $::unannotated 0]"]
  }
  return {}
}
