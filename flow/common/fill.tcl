# Row fill and metal fill of a routed level

# Row fill
# Four-site decaps take every gap they fit, which lifts Activ and Metal1 over the kit's 35% minimum: a pair of them
# holds a third more Activ and over twice the Metal1 of an eight-site filler.
set fill_cells {sg13g2_decap_4 sg13g2_fill_2 sg13g2_fill_1}

# Metal fill rules for density_fill, from the kit's filler rules
# Squares and bars of 1 to 5 um on Metal1 to Metal5 (MnFil.a1, a2), 10 and 5 um on TopMetal1 (TM1Fil.a, a1),
# a little over the kit's spacings (MnFil.b and c 0.42 um, TM1Fil.b and c 3 um). Metal1 keeps 1 um from all
# else, because the cells' LEF shapes only stand in for their layout. Metal5 fill is spaced wider, so that the
# nearly empty layer stays under the 60% maximum. TopMetal2 belongs to the chip and gets none.
proc write_fill_rules {file} {
  set dense {{5 5} {5 3} {5 2} {5 1} {3 3} {3 1} {2 2} {2 1} {1 1}}
  set rules {
    Metal1 dense 0.5 1.0
    Metal2 dense 0.5 0.5
    Metal3 dense 0.5 0.5
    Metal4 dense 0.6 0.6
    Metal5 {{5 5} {5 2} {2 2}} 1.4 0.6
    TopMetal1 {{10 10} {10 5} {5 5}} 3.1 3.1
  }
  set layers {}
  foreach {layer shapes space_to_fill space_to_non_fill} $rules {
    if {$shapes eq "dense"} {
      set shapes $dense
    }
    set widths [join [lmap shape $shapes { lindex $shape 0 }] ", "]
    set heights [join [lmap shape $shapes { lindex $shape 1 }] ", "]
    set shape_rules "\"datatype\": \[22\], \"width\": \[$widths\], \"height\": \[$heights\]"
    set space_rules "\"space_to_fill\": $space_to_fill, \"space_to_non_fill\": $space_to_non_fill"
    lappend layers "  \"$layer\": {\"name\": \"$layer\", \"space_to_outline\": 0,\n\
      \"non-opc\": {$shape_rules, $space_rules}}"
  }
  set channel [open $file w]
  puts $channel "{\"layers\": {\n[join $layers ",\n"]\n}}"
  close $channel
}

# No fill shape within a partition's outline or closer to it than the kit's 0.42 um fill spacing
proc check_fill_outside_blocks {} {
  set block [ord::get_db_block]
  set margin [dbu 0.42]
  set inside 0
  foreach inst [macro_instances] {
    if {[[$inst getMaster] getName] ni $::partition_masters} {
      continue
    }
    set box [$inst getBBox]
    foreach fill [$block getFills] {
      set rect [$fill getRect]
      if {[$rect xMax] > [$box xMin] - $margin && [$rect xMin] < [$box xMax] + $margin
          && [$rect yMax] > [$box yMin] - $margin && [$rect yMin] < [$box yMax] + $margin} {
        incr inside
      }
    }
  }
  if {$inside > 0} {
    error "$inside fill shapes lie on or beside a partition"
  }
}

# Fill shapes and their share of the die on each layer
proc report_fill {file} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_area [expr {double([$die dx]) * [$die dy]}]
  set counts {}
  set areas {}
  foreach fill [$block getFills] {
    set layer [[$fill getTechLayer] getName]
    set rect [$fill getRect]
    if {![dict exists $counts $layer]} {
      dict set areas $layer 0.0
    }
    dict incr counts $layer
    dict set areas $layer [expr {[dict get $areas $layer] + double([$rect dx]) * [$rect dy]}]
  }
  set channel [open $file w]
  puts $channel [format "%-10s %8s %12s %8s" layer shapes area_um2 die_pct]
  dict for {layer count} $counts {
    set area [dict get $areas $layer]
    puts $channel [format "%-10s %8d %12.1f %8.2f" $layer $count [db_microns [db_microns $area]] \
      [expr {100.0 * $area / $die_area}]]
  }
  close $channel
}
