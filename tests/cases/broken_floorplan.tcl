# A placed partition broken on purpose, for the negative test of the floorplan check:
# the cable SRAM turned to N, a PHY pin moved to the north edge, a cell moved into a halo
# and one link of scan chain 2 cut.
read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getOrient] eq "MX"} {
    set cable_sram $inst
  }
}
$cable_sram setPlacementStatus PLACED
$cable_sram setOrient R0
$cable_sram setPlacementStatus FIRM

set pin [lindex [[$block findBTerm "bp_rx_data\[0\]"] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set die [$block getDieArea]
set layer [$box getTechLayer]
set x0 [$box xMin]
set x1 [$box xMax]
set height [expr {[$box yMax] - [$box yMin]}]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x0 [expr {[$die yMax] - $height}] $x1 [$die yMax]

set sram_box [$cable_sram getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isCore] && [$inst isPlaced]} {
    $inst setLocation [expr {[$sram_box xMin] + 2000}] [expr {[$sram_box yMax] + 2000}]
    break
  }
}

proc scan_data_pin {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    set through ""
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[regexp {^sg13g2_(buf|inv)_} $master] && [[$iterm getMTerm] getName] eq "A"} {
        set through [$iterm getInst]
      }
    }
    if {$through eq ""} {
      return ""
    }
    set net [[lindex [$through getITerms] [lsearch -exact [lmap term [$through getITerms] {$term isOutputSignal}] 1]] getNet]
  }
  return ""
}

set net [[$block findBTerm "scan_in\[2\]"] getNet]
for {set step 0} {$step < 10} {incr step} {
  set net [[[[scan_data_pin $net] getInst] findITerm Q] getNet]
}
[scan_data_pin $net] disconnect

write_def $::env(BROKEN_DEF)
