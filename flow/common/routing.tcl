# Global routing capacity by layer

# Each layer gives up the share in layer_adjustments. Where channel_adjustments names a layer, the side
# channels of the macro row give up only that smaller share: every wire that crosses the row must pass them,
# and the shares that keep detailed routing quick elsewhere would leave them too few tracks.
proc apply_layer_adjustments {} {
  set channel_adjustments {}
  if {[info exists ::channel_adjustments]} {
    set channel_adjustments $::channel_adjustments
  }
  set regions [outside_macro_channels]
  foreach {layer adjustment} $::layer_adjustments {
    if {![dict exists $channel_adjustments $layer] || [llength $regions] == 0} {
      set_global_routing_layer_adjustment $layer $adjustment
      continue
    }
    set inside [dict get $channel_adjustments $layer]
    set_global_routing_layer_adjustment $layer $inside
    foreach region $regions {
      set_global_routing_region_adjustment $region -layer $layer -adjustment [expr {$adjustment - $inside}]
    }
  }
}

# The core less the channels beside the macro row, which reach 20 um past the row's halo: the parts below,
# above and over the row
proc outside_macro_channels {} {
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set found 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {!$found} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
      set found 1
    }
    set left [expr {min($left, [$box xMin])}]
    set bottom [expr {min($bottom, [$box yMin])}]
    set right [expr {max($right, [$box xMax])}]
    set top [expr {max($top, [$box yMax])}]
  }
  if {!$found} {
    return {}
  }
  set reach [expr {round(30.0 * $scale)}]
  set bottom [expr {$bottom - $reach}]
  set top [expr {$top + $reach}]
  set regions [list \
    [list [$core xMin] [$core yMin] [$core xMax] $bottom] \
    [list [$core xMin] $top [$core xMax] [$core yMax]] \
    [list $left $bottom $right $top]]
  lmap region $regions { lmap value $region { expr {$value / $scale} } }
}
