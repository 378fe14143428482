# Libraries, design and constraints of one flow stage
set level $::env(LEVEL)
set results_dir $::env(RESULTS_DIR)
set reports_dir $::env(REPORTS_DIR)
set_thread_count $::env(THREADS)

# Corners
# Placement is timed at the slow corner alone. From the clock tree on, the fast corner is loaded too, so that hold
# is repaired where it is tightest; a partition's timing views load one corner each.
set corners $::env(CORNERS)
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
} else {
  foreach lib $::env(LIBS_$corners) {
    read_liberty $lib
  }
}

source flow/$level/setup.tcl

proc open_netlist {netlist} {
  read_lef $::env(TECH_LEF)
  foreach lef $::env(CELL_LEFS) {
    read_lef $lef
  }
  read_verilog $netlist
  link_design $::level
}

proc open_stage {stage} {
  read_db $::results_dir/$stage.odb
}

# Constraints and wire values
# From the clock tree on, estimates go by the extraction rules, which foretell the routed clock trunks far
# better than the platform's layer values do.
# With both corners loaded, the shift mode is timed beside the functional one at each corner, so that repairs
# see the hold of the scan shift paths too; the tree builder gets the functional mode alone. Commands then act
# on the functional mode.
set timing_scenes $corners
proc read_constraints {{modes {func shift}}} {
  if {[llength $::corners] > 1 && [info exists ::env(SHIFT_SDC_FILE)] && "shift" in $modes} {
    read_sdc -mode func $::env(SDC_FILE)
    read_sdc -mode shift $::env(SHIFT_SDC_FILE)
    foreach corner $::corners {
      if {"shift_$corner" ni $::timing_scenes} {
        define_scene shift_$corner -mode shift -liberty $::env(LIBS_$corner)
        lappend ::timing_scenes shift_$corner
      }
    }
    set_mode func
  } else {
    read_sdc $::env(SDC_FILE)
  }
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::extraction_rules]} {
    set_extraction_rules_file $::extraction_rules
  }
}

proc db_microns {value} {
  expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Standard cells and macros by master
proc macro_instances {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

proc standard_cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isCore] && ![$master isFiller]} {
      set area [expr {$area + [db_microns [$master getWidth]] * [db_microns [$master getHeight]]}]
    }
  }
  return $area
}
