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

# Spare flops have their clock pin tied low, so the timer counts them as unclocked registers. Their pins move
# from a check_setup report to a report of their own, each only where a tie cell drives it.
proc set_aside_spare_clocks {file spare_file} {
  set block [ord::get_db_block]
  set channel [open $file r]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set kept {}
  set spare_pins {}
  set section ""
  set items {}
  foreach line [concat $lines [list "Warning: end"]] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> kind] || $line eq "Warning: end"} {
      if {$section ne "" && [llength $items] > 0} {
        set verb [expr {[llength $items] == 1 ? "is" : "are"}]
        lappend kept "Warning: There $verb [llength $items] $section." {*}$items
      }
      set section [expr {$line eq "Warning: end" ? "" : $kind}]
      set items {}
      continue
    }
    if {$section eq "" || ![regexp {^  (spare_\d+_\w+)/CLK$} $line -> name]} {
      if {$section eq ""} {
        lappend kept $line
      } else {
        lappend items $line
      }
      continue
    }
    set inst [$block findInst $name]
    set net [expr {$inst eq "NULL" ? "NULL" : [[$inst findITerm CLK] getNet]}]
    set tied 0
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in [list $::tie_low_cell $::tie_high_cell]} {
          set tied 1
        }
      }
    }
    if {$tied} {
      lappend spare_pins "$name/CLK"
    } else {
      lappend items $line
    }
  }
  set channel [open $file w]
  foreach line $kept {
    puts $channel $line
  }
  close $channel
  set channel [open $spare_file w]
  puts $channel "spare flop clock pins tied low: [llength $spare_pins]"
  foreach pin $spare_pins {
    puts $channel "  $pin"
  }
  close $channel
}
