# Spare cell clusters, placed after the first global placement
# They stand FIRM on legal sites at their planned places, so the incremental global placement spreads the other
# cells round them and every later legalization moves the others, never a spare.

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [db_microns [$core xMin]]
set core_right [db_microns [$core xMax]]
set core_bottom [db_microns [$core yMin]]
set row_height 3.78
set site_width 0.48

# Cluster contents
# Cells are packed in their order into rows of spare_cluster_width, with one tie cell for every tie_fanout inputs.
set cluster_cells {}
set cluster_inputs 0
foreach {kind master_name count} $spare_cluster {
  set master [[ord::get_db] findMaster $master_name]
  for {set index 0} {$index < $count} {incr index} {
    lappend cluster_cells [list ${kind}_$index $master]
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr cluster_inputs $count
    }
  }
}
set tie_master [[ord::get_db] findMaster $tie_low_cell]
set cluster_ties [expr {($cluster_inputs + $tie_fanout - 1) / $tie_fanout}]
set cluster_widths {}
foreach item $cluster_cells {
  lappend cluster_widths [db_microns [[lindex $item 1] getWidth]]
}
for {set index 0} {$index < $cluster_ties} {incr index} {
  lappend cluster_widths [db_microns [$tie_master getWidth]]
}
set cluster_rows 1
set filled 0.0
foreach width $cluster_widths {
  if {$filled + $width > $spare_cluster_width} {
    incr cluster_rows
    set filled 0.0
  }
  set filled [expr {$filled + $width}]
}
set cluster_half_height [expr {$cluster_rows * $row_height / 2}]
set cluster_half_width [expr {$spare_cluster_width / 2}]

# Free bands
# No cluster stands in the band of a macro row with its halo, nor within spare_band_clearance of it, so the SRAM
# row's side channels and the top's partitions and channels get none. The rest of the core's height is free.
set blocked {}
foreach inst [macro_instances] {
  set box [$inst getBBox]
  set halo [$inst getHalo]
  set below 0
  set above 0
  if {$halo ne "NULL"} {
    set below [$halo yMin]
    set above [$halo yMax]
  }
  lappend blocked [list [expr {[db_microns [expr {[$box yMin] - $below}]] - $spare_band_clearance}] \
    [expr {[db_microns [expr {[$box yMax] + $above}]] + $spare_band_clearance}]]
}
set cluster_margin [expr {$cluster_half_height + $row_height}]
set free_bands {}
set bottom $core_bottom
foreach band [lsort -real -index 0 $blocked] {
  lassign $band band_bottom band_top
  if {$band_bottom - $bottom > 4 * $cluster_margin} {
    lappend free_bands [list [expr {$bottom + $cluster_margin}] [expr {$band_bottom - $cluster_margin}]]
  }
  set bottom [expr {max($bottom, $band_top)}]
}
set top [db_microns [$core yMax]]
if {$top - $bottom > 4 * $cluster_margin} {
  lappend free_bands [list [expr {$bottom + $cluster_margin}] [expr {$top - $cluster_margin}]]
}

# Staggered grid
# The grid holds the cluster centres within the reach less the cluster's own half width and height, so that every
# cell of the cluster lies within the reach, and less 10 um for the moves of registers in later legalizations.
# Within each band, rows run from its bottom edge to its top edge. With rows v apart, clusters 2 * (2 * reach - v)
# apart and every second row shifted by half of that, no point lies farther than the reach from a centre. A single
# row in the middle of a band of height h takes clusters 2 * reach - h apart. The number of rows is the one that
# needs the fewest clusters.
set spare_move_allowance 10.0
set spare_grid_reach [expr {$spare_reach - $cluster_half_width - $cluster_half_height - $spare_move_allowance}]
set anchors {}
set spare_left [expr {$core_left + $cluster_half_width}]
set spare_right [expr {$core_right - $cluster_half_width}]
foreach band $free_bands {
  lassign $band band_bottom band_top
  set height [expr {$band_top - $band_bottom}]
  set best ""
  for {set count 1} {$count <= 12} {incr count} {
    if {$count == 1} {
      if {$height >= 2 * $spare_grid_reach} {
        continue
      }
      set spacing 0.0
      set row_pitch [expr {2 * $spare_grid_reach - $height}]
    } else {
      set spacing [expr {$height / ($count - 1)}]
      if {$spacing >= 2 * $spare_grid_reach} {
        continue
      }
      set row_pitch [expr {2 * (2 * $spare_grid_reach - $spacing)}]
    }
    set total [expr {$count * (ceil(($spare_right - $spare_left) / $row_pitch) + 1)}]
    if {$best eq "" || $total < [lindex $best 0]} {
      set best [list $total $count $spacing $row_pitch]
    }
  }
  lassign $best total count spacing pitch
  puts [format "Spare grid: centres from y %.1f to %.1f um, %d rows %.1f um apart, clusters %.1f um apart in a row" \
    $band_bottom $band_top $count $spacing $pitch]
  set rows {}
  for {set index 0} {$index < $count} {incr index} {
    lappend rows [expr {$count == 1 ? ($band_bottom + $band_top) / 2 : $band_bottom + $index * $spacing}]
  }
  set index 0
  foreach y $rows {
    set x [expr {$spare_left + ($index % 2) * $pitch / 2}]
    while {1} {
      lappend anchors [list [expr {min($x, $spare_right)}] $y]
      if {$x >= $spare_right} {
        break
      }
      set x [expr {$x + $pitch}]
    }
    incr index
  }
}

# Registers beyond the grid's reach
# Near the band edges, and in the side channels beside a macro row, a register can lie farther from the grid
# than its reach. Each gets a cluster at the nearest free place. The same is done again after the incremental
# global placement, which moves registers by up to some 40 um.
proc spare_registers {} {
  set registers {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
      set box [$inst getBBox]
      lappend registers [list [db_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [db_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
  }
  return $registers
}

proc manhattan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc places_for_far_registers {registers anchors} {
  set added {}
  foreach register $registers {
    set nearest inf
    foreach anchor [concat $anchors $added] {
      set nearest [expr {min($nearest, [manhattan_distance $register $anchor])}]
    }
    if {$nearest <= $::spare_grid_reach} {
      continue
    }
    lassign $register x y
    set best_y ""
    foreach band $::free_bands {
      set band_y [expr {min(max($y, [lindex $band 0]), [lindex $band 1])}]
      if {$best_y eq "" || abs($band_y - $y) < abs($best_y - $y)} {
        set best_y $band_y
      }
    }
    set place [list [expr {min(max($x, $::spare_left), $::spare_right)}] $best_y]
    lappend added [clear_place $place [concat $anchors $added]]
  }
  return $added
}

# A place moved along its row, a cluster width at a time, until its cluster overlaps no other
proc clear_place {place anchors} {
  lassign $place x y
  set width [expr {$::spare_cluster_width + 1.0}]
  set height [expr {2 * $::cluster_half_height + $::row_height}]
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set trial_x [expr {min(max($x + $step * $width, $::spare_left), $::spare_right)}]
    set clear 1
    foreach anchor $anchors {
      if {abs($trial_x - [lindex $anchor 0]) < $width && abs($y - [lindex $anchor 1]) < $height} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return [list $trial_x $y]
    }
  }
  error "no free place for a spare cluster near $x $y um"
}

set registers [spare_registers]
set far_places [places_for_far_registers $registers $anchors]
set added [llength $far_places]
lappend anchors {*}$far_places

# Clusters that no register needs
# A cluster goes when every register within its reach has another one within reach, the cluster serving the
# fewest registers first.
set served {}
set covered {}
for {set index 0} {$index < [llength $registers]} {incr index} {
  dict set covered $index 0
}
for {set a 0} {$a < [llength $anchors]} {incr a} {
  set list {}
  for {set index 0} {$index < [llength $registers]} {incr index} {
    if {[manhattan_distance [lindex $anchors $a] [lindex $registers $index]] <= $spare_grid_reach} {
      lappend list $index
      dict incr covered $index
    }
  }
  dict set served $a $list
}
set order [lsort -integer -index 1 [lmap a [dict keys $served] {list $a [llength [dict get $served $a]]}]]
set dropped 0
foreach item $order {
  set a [lindex $item 0]
  set needed 0
  foreach index [dict get $served $a] {
    if {[dict get $covered $index] < 2} {
      set needed 1
      break
    }
  }
  if {$needed} {
    continue
  }
  foreach index [dict get $served $a] {
    dict incr covered $index -1
  }
  dict unset served $a
  incr dropped
}
set kept {}
foreach a [lsort -integer [dict keys $served]] {
  lappend kept [lindex $anchors $a]
}
set anchors [lsort -real -index 0 [lsort -real -index 1 $kept]]

# Row orientation by height
set row_orient {}
foreach row [$block getRows] {
  lassign [$row getOrigin] row_x row_y
  dict set row_orient $row_y [$row getOrient]
}

# Region of a point, for the top's cell groups: a cluster inside a region joins that region's group, since the
# placer keeps every other cell out of it.
proc group_at {x y} {
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {[dbu $x] >= [$box xMin] && [dbu $x] <= [$box xMax] && [dbu $y] >= [$box yMin] && [dbu $y] <= [$box yMax]} {
        return $group
      }
    }
  }
  return ""
}

# Cells
# Every input goes to a tie-low cell of its cluster, flop clocks and resets too, so no spare switches, joins a
# clock tree or a scan chain. Outputs stay open. The gates and ties are dont_touch, so repair neither
# removes, resizes nor uses them. The flops stay free, because the tree builder stops at a dont_touch flop.
set spare_planned {}
set spare_clusters {}
proc add_spare_cluster {centre_x centre_y} {
  global cluster_cells cluster_ties tie_master tie_fanout spare_cluster_width cluster_half_width cluster_half_height \
    core_left core_bottom site_width row_height row_orient spare_planned spare_clusters
  set block [ord::get_db_block]
  set prefix [format spare_%02d [llength $spare_clusters]]
  set group [group_at $centre_x $centre_y]
  set cells {}
  foreach item $cluster_cells {
    lassign $item name master
    lappend cells [odb::dbInst_create $block $master ${prefix}_$name]
  }
  set inputs {}
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
        lappend inputs $iterm
      }
    }
  }
  for {set index 0} {$index < $cluster_ties} {incr index} {
    set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$index]
    set net [odb::dbNet_create $block ${prefix}_low_$index]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs [expr {$index * $tie_fanout}] [expr {($index + 1) * $tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend cells $tie
  }
  foreach inst $cells {
    if {![is_register [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }

  set row_start [expr {$core_left + round(($centre_x - $cluster_half_width - $core_left) / $site_width) * $site_width}]
  set x $row_start
  set y [expr {$core_bottom + ceil(($centre_y - $cluster_half_height - $core_bottom) / $row_height) * $row_height}]
  foreach inst $cells {
    set width [db_microns [[$inst getMaster] getWidth]]
    if {$x + $width > $row_start + $spare_cluster_width} {
      set x $row_start
      set y [expr {$y + $row_height}]
    }
    set site_x [dbu $x]
    set site_y [dbu $y]
    if {[dict exists $row_orient $site_y]} {
      $inst setOrient [dict get $row_orient $site_y]
    }
    $inst setLocation $site_x $site_y
    $inst setPlacementStatus FIRM
    if {$group ne ""} {
      $group addInst $inst
    }
    dict set spare_planned [$inst getName] [list $site_x $site_y]
    set x [expr {$x + $width}]
  }
  lappend spare_clusters [list $prefix $centre_x $centre_y]
}

foreach anchor $anchors {
  add_spare_cluster {*}$anchor
}
global_connect

# Clusters for registers that the incremental global placement took beyond reach
proc add_spares_for_far_registers {} {
  set centres [lmap cluster $::spare_clusters {lrange $cluster 1 2}]
  set places [places_for_far_registers [spare_registers] $centres]
  foreach place $places {
    add_spare_cluster {*}$place
  }
  global_connect
  puts "Spare cells: [llength $places] clusters added for registers moved by the incremental global placement"
}

proc write_spare_plan {file} {
  set channel [open $file w]
  puts $channel "# spare cell clusters of $::level: cluster x y (um), planned centre"
  foreach cluster $::spare_clusters {
    puts $channel [format "%s %.2f %.2f" {*}$cluster]
  }
  close $channel
}

puts [format "Spare cells: %d clusters of %d cells and %d ties, %d grid points added for registers and %d dropped" \
  [llength $spare_clusters] [llength $cluster_cells] $cluster_ties $added $dropped]

# Spares against their planned places, after legalization
proc report_spare_placement {file} {
  set block [ord::get_db_block]
  set worst 0
  set worst_name ""
  dict for {name place} $::spare_planned {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spare cell $name is gone"
    }
    lassign [$inst getLocation] x y
    set moved [db_microns [expr {abs($x - [lindex $place 0]) + abs($y - [lindex $place 1])}]]
    if {$moved > $worst} {
      set worst $moved
      set worst_name $name
    }
  }
  set channel [open $file w]
  puts $channel [format "spare cells: %d, largest move in legalization %.2f um (%s)" [dict size $::spare_planned] $worst $worst_name]
  close $channel
}
