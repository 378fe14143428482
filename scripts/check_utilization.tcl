# Partition utilization: standard cells over the core less the SRAMs and their halos
# Run in openroad with UTIL_DEF, UTIL_TARGET, UTIL_TOLERANCE, UTIL_HALO, TECH_LEF and CELL_LEFS.

foreach name {UTIL_DEF UTIL_TARGET UTIL_TOLERANCE UTIL_HALO TECH_LEF CELL_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL utilization: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(UTIL_DEF) $::env(TECH_LEF) $::env(CELL_LEFS)] {
  if {![file readable $file]} {
    puts "FAIL utilization: cannot read $file"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(UTIL_DEF)

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set halo [expr {round($::env(UTIL_HALO) * $microns)}]

# Standard cells, fill and decap excluded (both are spacers in the kit's LEF)
set cell_area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master isCore] && ![$master isFiller] && ![regexp {_(fill|decap)_} [$master getName]]} {
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
    incr cells
  }
}

# Keep-out of the SRAMs: each outline grown by the halo and clipped to the core, counted once where two meet
set boxes {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend boxes [list [expr {max([$box xMin] - $halo, [$core xMin])}] [expr {max([$box yMin] - $halo, [$core yMin])}] \
                      [expr {min([$box xMax] + $halo, [$core xMax])}] [expr {min([$box yMax] + $halo, [$core yMax])}]]
}
set xs [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 0] [lindex $box 2]}]]]
set ys [lsort -integer -unique [concat {*}[lmap box $boxes {list [lindex $box 1] [lindex $box 3]}]]]
set kept_out 0.0
for {set i 0} {$i < [llength $xs] - 1} {incr i} {
  for {set j 0} {$j < [llength $ys] - 1} {incr j} {
    set x0 [lindex $xs $i]
    set y0 [lindex $ys $j]
    foreach box $boxes {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 && $x0 < $bx1 && $y0 >= $by0 && $y0 < $by1} {
        set kept_out [expr {$kept_out + ([lindex $xs $i+1] - $x0) * double([lindex $ys $j+1] - $y0)}]
        break
      }
    }
  }
}

set core_area [expr {[$core dx] * double([$core dy])}]
set free_area [expr {$core_area - $kept_out}]
if {$cells == 0 || $free_area <= 0} {
  puts "FAIL utilization of [$block getName]: $cells standard cells, [format %.0f [expr {$free_area / $microns / $microns}]] um2 free"
  exit 1
}
set utilization [expr {$cell_area / $free_area}]
set low [expr {$::env(UTIL_TARGET) - $::env(UTIL_TOLERANCE)}]
set high [expr {$::env(UTIL_TARGET) + $::env(UTIL_TOLERANCE)}]
set verdict [expr {$utilization >= $low - 1e-9 && $utilization <= $high + 1e-9 ? "PASS" : "FAIL"}]
puts [format "%s utilization of %s: %.1f%% (%.0f um2 of %d cells over %.0f um2: core %.0f less %d SRAMs with %.0f um halos %.0f), target %.0f%%, held to %.0f%% to %.0f%%" \
  $verdict [$block getName] [expr {$utilization * 100}] [expr {$cell_area / $microns / $microns}] $cells \
  [expr {$free_area / $microns / $microns}] [expr {$core_area / $microns / $microns}] [llength $macros] \
  $::env(UTIL_HALO) [expr {$kept_out / $microns / $microns}] [expr {$::env(UTIL_TARGET) * 100}] \
  [expr {$low * 100}] [expr {$high * 100}]]
exit [expr {$verdict ne "PASS"}]
