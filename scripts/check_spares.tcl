# Spare cells of a routed level against their plan: counts, tied inputs, open outputs, reach and keep-outs
# Run in openroad with LEVEL, SPARE_DEF, SPARE_PLAN, TECH_LEF and CELL_LEFS in the environment.

foreach name {LEVEL SPARE_DEF SPARE_PLAN TECH_LEF CELL_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL spares: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(SPARE_DEF) $::env(SPARE_PLAN) $::env(TECH_LEF) $::env(CELL_LEFS)] {
  if {![file readable $file]} {
    puts "FAIL spares: cannot read $file"
    exit 1
  }
}
set level $::env(LEVEL)

# Reach and cluster contents from the flow's settings
set flow_dir [file normalize [file join [file dirname [info script]] .. flow]]
if {![info exists ::env(RESULTS_DIR)]} {
  set ::env(RESULTS_DIR) [file dirname $::env(SPARE_DEF)]
}
source $flow_dir/$level/setup.tcl

# A grade's settings set level to the module that they take from the base
set level $::env(LEVEL)
if {![info exists spare_reach] || ![info exists spare_cluster] || [llength $spare_cluster] % 3 != 0} {
  puts "FAIL spares: flow/$level/setup.tcl gives no spare_reach or no spare_cluster of name, cell and count"
  exit 1
}
set tie_cells {sg13g2_tielo sg13g2_tiehi}

# Planned clusters, written by the flow
set planned {}
set channel [open $::env(SPARE_PLAN) r]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq "" || [string match "#*" $line]} {
    continue
  }
  if {![regexp {^(spare_\d+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> cluster x y]} {
    puts "FAIL spares: unparsed line of $::env(SPARE_PLAN): $line"
    exit 1
  }
  dict set planned $cluster [list $x $y]
}
close $channel
if {[dict size $planned] == 0} {
  puts "FAIL spares: $::env(SPARE_PLAN) plans no cluster"
  exit 1
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(SPARE_DEF)

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc verdict {name passed detail} {
  if {$passed} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc um {value} {
  expr {$value / $::microns}
}

proc centre {inst} {
  set box [$inst getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_signal {iterm} {
  expr {[[$iterm getMTerm] getSigType] ni {POWER GROUND}}
}

proc tie_driven {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] in $::tie_cells} {
      return 1
    }
  }
  return 0
}

# Spares by cluster and kind
# Names are spare_<cluster>_<kind>_<index>, and the tie cells spare_<cluster>_tie_<index>.
set kinds {}
foreach {kind master count} $spare_cluster {
  dict set kinds $kind [list $master $count]
}
set spares {}
set found {}
set used {}
set used_spares {}

# Spares that an ECO uses, named in SPARE_USED; any other spare with a load fails below
set allowed_used {}
if {[info exists ::env(SPARE_USED)]} {
  set allowed_used $::env(SPARE_USED)
}
set ties {}
set strays {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(spare_\d+)_(\w+)_(\d+)$} $name -> cluster kind index]} {
    if {[string match spare_* $name]} {
      lappend strays $name
    }
    continue
  }
  set master [[$inst getMaster] getName]
  if {$kind eq "tie" && $master in $tie_cells} {
    dict lappend ties $cluster $inst
    continue
  }
  if {![dict exists $kinds $kind] || [lindex [dict get $kinds $kind] 0] ne $master || ![dict exists $planned $cluster]} {
    lappend strays "$name ($master)"
    continue
  }
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output_net [$iterm getNet]
    }
  }
  if {$name in $allowed_used && $output_net ne "NULL"
      && ([llength [$output_net getITerms]] > 1 || [llength [$output_net getBTerms]] > 0)} {
    lappend used_spares "$name ($master) drives [$output_net getName]"
    dict lappend used $cluster,$kind $inst
    continue
  }
  lappend spares $inst
  dict lappend found $cluster,$kind $inst
}
puts "spares used by an ECO: [llength $used_spares] [lrange $used_spares 0 4]"
set unused_listed {}
foreach name $allowed_used {
  if {[lsearch -glob $used_spares "$name *"] < 0} {
    lappend unused_listed $name
  }
}
verdict "spares of the ECO" [expr {[llength $unused_listed] == 0}]   "[llength $used_spares] used as the ECO lists them, [llength $unused_listed] listed but not in use [lrange $unused_listed 0 4]"
verdict "spare names" [expr {[llength $strays] == 0}] \
  "[llength $strays] spare instances outside the plan's clusters or kinds [lrange $strays 0 4]"

# Clusters and counts
set missing {}
dict for {cluster place} $planned {
  set short {}
  dict for {kind item} $kinds {
    set have [expr {[dict exists $found $cluster,$kind] ? [llength [dict get $found $cluster,$kind]] : 0}]
    if {[dict exists $used $cluster,$kind]} {
      incr have [llength [dict get $used $cluster,$kind]]
    }
    if {$have != [lindex $item 1]} {
      lappend short "$kind $have of [lindex $item 1]"
    }
  }
  if {[llength $short] > 0} {
    lappend missing "$cluster at [join $place {, }] um: [join $short {, }]"
  }
}
verdict "clusters" [expr {[llength $missing] == 0}] \
  "[expr {[dict size $planned] - [llength $missing]}] of [dict size $planned] planned clusters complete [lrange $missing 0 2]"
set area 0.0
dict for {kind item} $kinds {
  lassign $item master count
  set have 0
  dict for {key insts} $found {
    if {[lindex [split $key ,] 1] eq $kind} {
      incr have [llength $insts]
    }
  }
  set taken 0
  dict for {key insts} $used {
    if {[lindex [split $key ,] 1] eq $kind} {
      incr taken [llength $insts]
    }
  }
  set expected [expr {$count * [dict size $planned]}]
  set cell [[ord::get_db] findMaster $master]
  set area [expr {$area + $have * [um [$cell getWidth]] * [um [$cell getHeight]]}]
  verdict "count of $kind" [expr {$have + $taken == $expected}] \
    "$have $master free and $taken used, planned $expected ($count in each of [dict size $planned] clusters)"
}
set tie_count 0
foreach cluster [dict keys $planned] {
  if {[dict exists $ties $cluster]} {
    foreach tie [dict get $ties $cluster] {
      incr tie_count
      set area [expr {$area + [um [[$tie getMaster] getWidth]] * [um [[$tie getMaster] getHeight]]}]
    }
  }
}
puts [format "spare cells of %s: %d in %d clusters and %d tie cells, %.0f um2" $level [llength $spares] \
  [dict size $planned] $tie_count $area]

# Inputs tied, outputs open
set untied {}
set used {}
set chained {}
set clocked {}
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {![is_signal $iterm]} {
      continue
    }
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getIoType] eq "INPUT"} {
      if {![tie_driven $net]} {
        lappend untied $pin
        switch -- [[$iterm getMTerm] getName] {
          SCD - SCE {
            lappend chained $pin
          }
          CLK {
            lappend clocked $pin
          }
        }
      }
    } elseif {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      lappend used "$pin drives [$net getName]"
      if {[[$iterm getMTerm] getName] in {Q Q_N}} {
        lappend chained $pin
      }
    }
  }
}
verdict "inputs tied" [expr {[llength $untied] == 0}] "[llength $untied] spare inputs not on a tie cell's net [lrange $untied 0 4]"
verdict "outputs open" [expr {[llength $used] == 0}] "[llength $used] spare outputs with loads [lrange $used 0 2]"
verdict "scan chains" [expr {[llength $chained] == 0}] \
  "[llength $chained] spare flop scan inputs not tied or outputs loaded [lrange $chained 0 4]"
verdict "clock trees" [expr {[llength $clocked] == 0}] "[llength $clocked] spare flop clock pins not tied [lrange $clocked 0 4]"

# Reach: every register within spare_reach of a spare of every kind
set places {}
foreach inst $spares {
  regexp {^spare_\d+_(\w+)_\d+$} [$inst getName] -> kind
  dict lappend places $kind [centre $inst]
}
set registers 0
set beyond {}
set worst 0.0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?dfrbpq?_[0-9]+$} [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} {
    continue
  }
  incr registers
  lassign [centre $inst] x y
  dict for {kind points} $places {
    set nearest inf
    foreach point $points {
      set nearest [expr {min($nearest, abs($x - [lindex $point 0]) + abs($y - [lindex $point 1]))}]
    }
    set worst [expr {max($worst, $nearest)}]
    if {$nearest > $spare_reach} {
      lappend beyond [format "%s %.0f um from a %s" [$inst getName] $nearest $kind]
    }
  }
}
if {[dict size $places] < [dict size $kinds]} {
  set worst inf
}
verdict "reach" [expr {$registers > 0 && [llength $beyond] == 0 && [dict size $places] == [dict size $kinds]}] \
  [format "%d registers, the farthest %.1f um from the nearest spare of a kind, limit %.0f um, %d beyond it %s" \
    $registers $worst $spare_reach [llength $beyond] [lrange $beyond 0 2]]

# Keep-outs: the band of each macro row with its halo, which holds the side channels beside the row
set bands {}
set keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set halo [$inst getHalo]
  lassign {0 0 0 0} left bottom right top
  if {$halo ne "NULL"} {
    lassign [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]] left bottom right top
  }
  lappend bands [list [expr {[$box yMin] - $bottom}] [expr {[$box yMax] + $top}]]
  lappend keepouts [list [expr {[$box xMin] - $left}] [expr {[$box xMax] + $right}]]
}
set intruders {}
foreach inst [concat $spares {*}[dict values $ties]] {
  set box [$inst getBBox]
  foreach band $bands {
    if {[$box yMax] > [lindex $band 0] && [$box yMin] < [lindex $band 1]} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict "keep-outs" [expr {[llength $intruders] == 0}] \
  "[llength $intruders] spare cells in the band of a macro row and its halo [lrange $intruders 0 4]"

# Side channels: the parts of each macro band beside the macros and their halos, with the nets routed there.
# No net of a spare may pass them.
set core [$block getCoreArea]
set channels {}
set merged {}
foreach band [lsort -integer -index 0 $bands] {
  if {[llength $merged] > 0 && [lindex $band 0] <= [lindex $merged end 1]} {
    lset merged end 1 [expr {max([lindex $merged end 1], [lindex $band 1])}]
  } else {
    lappend merged $band
  }
}
foreach band $merged {
  set spans {}
  foreach keepout $keepouts band_of [lrange $bands 0 end] {
    if {[lindex $band_of 0] >= [lindex $band 0] && [lindex $band_of 1] <= [lindex $band 1]} {
      lappend spans $keepout
    }
  }
  set x [$core xMin]
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $x} {
      lappend channels [list $x [lindex $band 0] [lindex $span 0] [lindex $band 1]]
    }
    set x [expr {max($x, [lindex $span 1])}]
  }
  if {$x < [$core xMax]} {
    lappend channels [list $x [lindex $band 0] [$core xMax] [lindex $band 1]]
  }
}
set channel_nets {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [$net isSpecial]} {
    continue
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        continue
      }
      set index 0
      foreach box $channels {
        lassign $box x0 y0 x1 y1
        if {[$shape xMax] > $x0 && [$shape xMin] < $x1 && [$shape yMax] > $y0 && [$shape yMin] < $y1} {
          dict set channel_nets $index [$net getName] 1
        }
        incr index
      }
    }
  }
}
set counts {}
set spare_nets {}
set index 0
foreach box $channels {
  lassign $box x0 y0 x1 y1
  set names [expr {[dict exists $channel_nets $index] ? [dict keys [dict get $channel_nets $index]] : {}}]
  lappend counts [format "%.0f to %.0f um: %d" [um $x0] [um $x1] [llength $names]]
  foreach name $names {
    if {[string match spare_* $name]} {
      lappend spare_nets $name
    }
  }
  incr index
}
puts "nets routed in the side channels of the macro rows of $level: [join $counts {, }]"
verdict "side channels" [expr {[llength $spare_nets] == 0}] "[llength $spare_nets] spare nets routed there [lrange $spare_nets 0 4]"

puts "spare check of $level: $failures failed"
exit [expr {$failures > 0}]
