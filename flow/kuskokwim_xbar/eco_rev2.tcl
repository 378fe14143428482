# Revision 2 of the top: a metal-only functional ECO on the base's routed database
# The plan from scripts/eco_cones.py names the spare gates to add and the inputs to tie low. Spares are found by
# their names, spare_<cluster>_<kind>_<index>, and their places. No cell is added, removed, moved or resized: only
# the changed nets are routed again, off TopMetal1, and the metal fill is drawn again only on the layers that their
# new wires take. The stage stops on any check that fails.
source flow/common/setup.tcl
source flow/common/kit.tcl
source flow/common/checks.tcl
source flow/common/clock.tcl
source flow/common/reports.tcl
source flow/common/routing.tcl
source flow/common/fill.tcl
source $::env(ECO_PLAN)

set extraction_rules $::env(PLATFORM_DIR)/IHP_rcx_patterns.rules
read_db $::env(ECO_BASE_DB)
set ::clock_tree_built 1
read_constraints
# The routers keep the flow's layers: with TopMetal1 barred, the detailed router draws again every net that has a
# wire there. A net routed again must keep off the frozen layers, which is checked once it is drawn.
set frozen_layers {TopMetal1 TopVia1 TopMetal2 TopVia2}
set_routing_layers -signal $signal_layers
apply_layer_adjustments
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Slack at the changed registers
proc report_endpoint_paths {file endpoint_pins} {
  set channel [open $file w]
  foreach corner $::corners {
    foreach delay {max min} {
      foreach pin $endpoint_pins {
        set path [lindex [find_timing_paths -to [get_pins $pin] -path_delay $delay -corner $corner] 0]
        if {$path eq ""} {
          error "no $delay path at $corner to $pin"
        }
        puts $channel [format "%-5s %-4s %-45s slack %8.3f ns" $corner $delay $pin [get_property $path slack]]
      }
    }
  }
  close $channel
}
set register_pins [lmap endpoint $eco_endpoints { join $endpoint / }]
extract_parasitics -for_timing
report_endpoint_paths $reports_dir/eco_rev2_before.rpt $register_pins

# State before the edits
# Each net's wire is kept as its encoding, so that any net that the router touches beyond the plan is found.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set words {}
  for {set index 0} {$index < [$wire count]} {incr index} {
    lappend words [$wire getOpcode $index] [$wire getData $index]
  }
  return $words
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set wires_before {}
foreach net [$block getNets] {
  dict set wires_before [$net getName] [wire_signature $net]
}

# Spares and tie nets by query
proc inst_center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}
proc um {dbu_value} {
  format %.2f [db_microns $dbu_value]
}
proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc load_count {net} {
  llength [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]
}
# Registers of the level by their centres, as the spare check counts them
proc register_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^sg13g2_s?dfrbpq?_[0-9]+$} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      lappend places [inst_center $inst]
    }
  }
  return $places
}
proc free_spares {kind} {
  set spares {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] && [[output_iterm $inst] getNet] eq "NULL"} {
      lappend spares $inst
    }
  }
  return $spares
}
# Registers left beyond the spare reach of every free spare of the kind but the one taken
proc registers_beyond_reach {kind taken} {
  set reach [expr {round($::spare_reach * [db_dbu])}]
  set others [lmap inst [free_spares $kind] { if {$inst eq $taken} continue; inst_center $inst }]
  set beyond 0
  foreach place $::register_places {
    set covered 0
    foreach other $others {
      if {[distance $other $place] <= $reach} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr beyond
    }
  }
  return $beyond
}
proc db_dbu {} {
  [[ord::get_db] getTech] getDbUnitsPerMicron
}
# The clock of the register that a load pin feeds, through the chain of single-load buffers and delay cells
proc load_clock {iterm} {
  for {set step 0} {$step < 32} {incr step} {
    set inst [$iterm getInst]
    set clock_iterm [$inst findITerm CLK]
    if {$clock_iterm ne "NULL"} {
      set pin [get_pins -quiet [$inst getName]/CLK]
      set clocks [get_property $pin clocks]
      if {[llength $clocks] != 1} {
        error "[$inst getName] is clocked by [llength $clocks] clocks"
      }
      return [get_name [lindex $clocks 0]]
    }
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [load_count [$output getNet]] != 1} {
      error "the load [$inst getName] reaches no single register"
    }
    set iterm [lsearch -inline -not [lmap load [[$output getNet] getITerms] \
      { expr {[$load isOutputSignal] ? "" : $load} }] {}]
  }
  error "no register within 32 cells of the load"
}
# The spare of a kind for a load: the nearest free one whose use leaves every register of the level within the spare
# reach of another of its kind, so that the reach still holds for the spares left, and that lies within the drive
# reach of the load's clock. That reach is the length that the weakest spare drives at the slow corner with its
# output transition held to a tenth of the clock's period, as the specification derives the 200 um for the 7.0 ns
# core clock; for pclk's 20 ns it is 640 um. Each spare passed over is listed with its reason. ECO_DRIVE_REACH and
# ECO_TRANSITION_FRACTION stand in for the two bounds only in the stage's negative cases.
set drive_reach {pclk 640.0}
set transition_fraction 0.1
if {[info exists ::env(ECO_DRIVE_REACH)]} {
  set drive_reach $::env(ECO_DRIVE_REACH)
}
if {[info exists ::env(ECO_TRANSITION_FRACTION)]} {
  set transition_fraction $::env(ECO_TRANSITION_FRACTION)
}
set register_places [register_places]
proc spare_for {kind place clock} {
  if {![dict exists $::drive_reach $clock]} {
    error "no drive reach is given for the clock $clock"
  }
  set limit [dict get $::drive_reach $clock]
  set candidates [lmap inst [free_spares $kind] { list [distance [inst_center $inst] $place] $inst }]
  if {[llength $candidates] == 0} {
    error "no free spare $kind is left"
  }
  set passed {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate length inst
    if {[db_microns $length] > $limit} {
      error "no free spare $kind within the $limit um drive reach of $clock keeps the spare reach: [join $passed {; }]"
    }
    set beyond [registers_beyond_reach $kind $inst]
    if {$beyond == 0} {
      return [list $inst $passed]
    }
    lappend passed [format "%s at %s um passed over: %d registers would lie beyond %s um of a free %s" \
      [$inst getName] [um $length] $beyond $::spare_reach $kind]
  }
  error "every free spare $kind would leave registers beyond the spare reach: [join $passed {; }]"
}
proc nearest_tie_net {place} {
  set best NULL
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_\d+_tie_\d+$} [$inst getName]]} {
      continue
    }
    set net [[output_iterm $inst] getNet]
    if {$net eq "NULL" || [load_count $net] >= $::tie_fanout} {
      continue
    }
    if {$best eq "NULL" || [distance [inst_center $inst] $place] < [distance [inst_center $best] $place]} {
      set best $inst
    }
  }
  if {$best eq "NULL" || [db_microns [distance [inst_center $best] $place]] > $::spare_reach} {
    error "no tie-low net with room for a load within the $::spare_reach um reach"
  }
  [output_iterm $best] getNet
}
proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "no instance $inst_name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  return $iterm
}
proc expect_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getName] ne $name} {
    error "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is not on $name as the plan expects"
  }
}

global_route -start_incremental
set touched {}
set changes {}
set gate_nets {}

# Spare gates, each the nearest free one of its kind to the pin that it drives
foreach gate $eco_gates {
  lassign $gate kind load_inst load_pin old_net other_net new_net
  set load [find_iterm $load_inst $load_pin]
  expect_net $load $old_net
  set place [inst_center [$load getInst]]
  set clock [load_clock $load]
  lassign [spare_for $kind $place $clock] spare passed
  foreach line $passed {
    lappend changes "pass $line"
  }

  # Spares are kept from the repairs by dont_touch, which is lifted for the edit and set again after it.
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      dict set touched [[$iterm getNet] getName] 1
      $iterm disconnect
    }
  }
  [$spare findITerm A] connect [$block findNet $old_net]
  [$spare findITerm B] connect [$block findNet $other_net]
  set net [odb::dbNet_create $block $new_net]
  [output_iterm $spare] connect $net
  $spare setDoNotTouch 1
  $load disconnect
  $load connect $net
  foreach name [list $old_net $other_net $new_net] {
    dict set touched $name 1
    dict set gate_nets $name $clock
  }
  set spare_place [inst_center $spare]
  lappend changes [format "gate %s (%s) at %s %s um, %s um from %s (%s, drive reach %s um): A %s, B %s, output %s into %s/%s" \
    [$spare getName] [[$spare getMaster] getName] [um [lindex $spare_place 0]] [um [lindex $spare_place 1]] \
    [um [distance $spare_place $place]] $load_inst $clock [dict get $drive_reach $clock] $old_net $other_net $new_net \
    $load_inst $load_pin]
}

# Inputs tied low, each to the nearest spare cluster's tie-low net with room for one more load
foreach tie $eco_ties {
  lassign $tie inst_name pin old_net
  set iterm [find_iterm $inst_name $pin]
  expect_net $iterm $old_net
  set place [inst_center [$iterm getInst]]
  set low [nearest_tie_net $place]
  $iterm disconnect
  $iterm connect $low
  dict set touched $old_net 1
  dict set touched [$low getName] 1
  lappend changes [format "tie  %s/%s from %s to %s (%d loads)" $inst_name $pin $old_net [$low getName] \
    [load_count $low]]
}

# A net left without a load is taken off its driver
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [load_count $net] > 0} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend changes [format "off  %s/%s from %s, which has no load left" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $name]
    $iterm disconnect
  }
}

# Wires of the changed nets are taken out, so the router draws them anew.
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# Fill out of the router's way, kept by layer
set fill_kept {}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  dict lappend fill_kept [[$fill getTechLayer] getName] \
    [list [$fill needsOPC] [$fill maskNumber] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  odb::dbFill_destroy $fill
}

# The nets routed again keep below the frozen layers. Only they are routed by this incremental run, so the range
# binds them alone, and the detailed router keeps the flow's layers for the wires that stay.
lassign [split $signal_layers -] bottom_layer top_layer
set_routing_layers -signal $bottom_layer-Metal5
global_route -end_incremental
detailed_route -output_drc $reports_dir/eco_rev2_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# Nets routed again: the planned ones alone, and none of them on a frozen layer
set rerouted {}
set beyond_plan {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $wires_before $name] && [dict get $wires_before $name] eq [wire_signature $net]} {
    continue
  }
  dict set rerouted $name 1
  if {![dict exists $touched $name]} {
    lappend beyond_plan $name
  }
}
dict for {name signature} $wires_before {
  if {[$block findNet $name] eq "NULL"} {
    dict set rerouted $name 1
  }
}
if {[llength $beyond_plan] > 0} {
  error "the router changed [llength $beyond_plan] nets outside the plan: [lrange $beyond_plan 0 4]"
}
set new_layers {}
foreach name [dict keys $rerouted] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    continue
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set step [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    set layer [$decoder getLayer]
    if {$layer ne "NULL"} {
      dict set new_layers [$layer getName] 1
    }
  }
}
set new_layers [dict keys $new_layers]
foreach layer_name $new_layers {
  if {$layer_name in $frozen_layers} {
    error "a net routed again has a wire on $layer_name, which the ECO leaves as it was"
  }
}

# Fill back on the other layers, and drawn again on the layers of the new wires
dict for {layer_name shapes} $fill_kept {
  if {$layer_name in $new_layers} {
    continue
  }
  set layer [$tech findLayer $layer_name]
  foreach shape $shapes {
    lassign $shape opc mask x1 y1 x2 y2
    odb::dbFill_create $block $opc $mask $layer $x1 $y1 $x2 $y2
  }
}

# The flow's rules file holds one entry of two lines for each layer, and only the layers to fill again are kept.
write_fill_rules $results_dir/fill_rules_all.json
set channel [open $results_dir/fill_rules_all.json]
set rule_lines [split [string trim [read $channel]] "\n"]
close $channel
set entries {}
set refill {}
foreach {first second} [lrange $rule_lines 1 end-1] {
  if {![regexp {^  "(\w+)": } $first -> layer_name]} {
    error "cannot read the fill rules line: $first"
  }
  if {$layer_name in $new_layers} {
    lappend refill $layer_name
    lappend entries "$first\n[string trimright $second ,]"
  }
}
if {[llength $refill] > 0} {
  set channel [open $results_dir/fill_rules.json w]
  puts $channel "\{\"layers\": \{\n[join $entries ",\n"]\n\}\}"
  close $channel
  density_fill -rules $results_dir/fill_rules.json
}
check_fill_outside_blocks
report_fill $reports_dir/eco_rev2_fill.rpt

# Every cell where it stood, of the same master
set cell_faults {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    lappend cell_faults "$name added"
    continue
  }
  if {[dict get $cells_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
    lappend cell_faults "$name moved or resized"
  }
  dict unset cells_before $name
}
foreach name [dict keys $cells_before] {
  lappend cell_faults "$name removed"
}
if {[llength $cell_faults] > 0} {
  error "the ECO changed [llength $cell_faults] cells: [lrange $cell_faults 0 4]"
}

# Change list
set channel [open $reports_dir/eco_rev2_changes.rpt w]
puts $channel "# Revision 2 ECO on [file tail $::env(ECO_BASE_DB)]: the edits, then the nets routed again"
foreach line $changes {
  puts $channel $line
}
foreach name [lsort [dict keys $rerouted]] {
  puts $channel "net  $name"
}
puts $channel "nets routed again: [dict size $rerouted]"
puts $channel "fill drawn again on: [lsort $refill]"
close $channel

# Extraction drops the router's patches, so the layout is written first.
write_db $results_dir/final.odb
write_def $results_dir/final.def
write_verilog $results_dir/final.v

# Checks of the result
extract_parasitics -for_timing
report_endpoint_paths $reports_dir/eco_rev2_after.rpt $register_pins
report_corner_timing $reports_dir/eco_rev2_timing.rpt
drt::check_drc -output_file $reports_dir/eco_rev2_check_drc.rpt
check_antennas -report_file $reports_dir/eco_rev2_antennas.rpt
check_floating_inputs $reports_dir/eco_rev2_floating.rpt
set faults {}

# The nets that a spare gate reads or drives keep their transition within a tenth of their load clock's period, the
# bound from which the drive reach comes.
set channel [open $reports_dir/eco_rev2_slew.rpt w]
dict for {name clock} $gate_nets {
  set bound [expr {[get_property [get_clocks $clock] period] * $transition_fraction}]
  set worst 0.0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  }
  puts $channel [format "%-32s %-5s worst transition %.3f ns, bound %.3f ns" $name $clock $worst $bound]
  if {$worst > $bound} {
    lappend faults [format "%s has a transition of %.3f ns, over %.3f ns" $name $worst $bound]
  }
}
close $channel
foreach file {eco_rev2_drc.rpt eco_rev2_check_drc.rpt} {
  if {[file size $reports_dir/$file] > 0} {
    lappend faults "$file holds markers"
  }
}
if {[file size $reports_dir/eco_rev2_antennas.rpt] > 0} {
  lappend faults "antenna violations in eco_rev2_antennas.rpt"
}
foreach scene $timing_scenes {
  foreach side {max min} {
    lassign [corner_slack $side $scene] worst total failing
    if {$failing > 0} {
      lappend faults "$failing endpoints fail $side at $scene, worst $worst ns"
    }
  }
}
if {[llength $faults] > 0} {
  error "the ECO's layout fails: [join $faults {, }]"
}
puts "ECO: [llength $changes] edits, [dict size $rerouted] nets routed again, fill again on [lsort $refill]"
