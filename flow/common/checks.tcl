# Checks of the layout that CI holds the flow to

proc report_macro_legality {file} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set macros [macro_instances]
  set faults {}
  foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[lsearch -exact {R0 MX MY R180} [$macro getOrient]] < 0} {
      lappend faults "$name orientation [$macro getOrient]"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name status [$macro getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name outside the core"
    }
    lassign [$macro getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
      lappend faults "$name off the manufacturing grid"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {$other ne $macro \
          && min([$box xMax], [$other_box xMax]) > max([$box xMin], [$other_box xMin]) \
          && min([$box yMax], [$other_box yMax]) > max([$box yMin], [$other_box yMin])} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
  }
  write_findings $file "illegal macro" $faults
}

proc report_unconnected_supplies {file} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  foreach net {VDD VSS} {
    set supply [[ord::get_db_block] findNet $net]
    if {$supply eq "NULL" || ![$supply isSpecial] || [llength [$supply getBTerms]] == 0} {
      lappend faults "$net has no supply pin"
    }
  }
  write_findings $file "unconnected supply" $faults
}

proc write_findings {file kind faults} {
  set channel [open $file w]
  foreach fault $faults {
    puts $channel "$kind: $fault"
  }
  puts $channel "$kind count: [llength $faults]"
  close $channel
}

# Cell inputs on no net; a stage that leaves one behind stops
proc check_floating_inputs {file} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  write_findings $file "floating input" $faults
  if {[llength $faults] > 0} {
    error "[llength $faults] cell inputs on no net, first [lindex $faults 0]"
  }
}
