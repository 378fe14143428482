# Top channels: the gaps between partitions, between partitions and the die edges, and the south strip
# Run in openroad with CHANNEL_DEF, CHANNEL_PARTITION, CHANNEL_LIMIT, TECH_LEF and CELL_LEFS.

foreach name {CHANNEL_DEF CHANNEL_PARTITION CHANNEL_LIMIT TECH_LEF CELL_LEFS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL channels: $name is not set"
    exit 1
  }
}
foreach file [concat $::env(CHANNEL_DEF) $::env(TECH_LEF) $::env(CELL_LEFS)] {
  if {![file readable $file]} {
    puts "FAIL channels: cannot read $file"
    exit 1
  }
}

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_def $::env(CHANNEL_DEF)

set block [ord::get_db_block]
set microns [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set limit $::env(CHANNEL_LIMIT)

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(CHANNEL_PARTITION)} {
    lappend partitions [list [[$inst getBBox] xMin] $inst]
  }
}
if {[llength $partitions] == 0} {
  puts "FAIL channels of [$block getName]: no $::env(CHANNEL_PARTITION) instance"
  exit 1
}
set partitions [lmap item [lsort -integer -index 0 $partitions] {lindex $item 1}]

# West to east along the row, then the strip south of each partition
set channels {}
set west_edge [$die xMin]
set west_name "west edge"
foreach inst $partitions {
  set box [$inst getBBox]
  lappend channels [list "$west_name to [$inst getName]" [expr {([$box xMin] - $west_edge) / $microns}]]
  lappend channels [list "south edge to [$inst getName]" [expr {([$box yMin] - [$die yMin]) / $microns}]]
  set west_edge [$box xMax]
  set west_name [$inst getName]
}
lappend channels [list "$west_name to east edge" [expr {([$die xMax] - $west_edge) / $microns}]]

set widest [lindex [lsort -real -decreasing -index 1 $channels] 0]
set failures {}
foreach channel $channels {
  if {[lindex $channel 1] > $limit || [lindex $channel 1] < 0} {
    lappend failures $channel
  }
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
puts [format "%s channels of %s: widest %.1f um (%s) of %d channels, limit %.1f um%s" $verdict [$block getName] \
  [lindex $widest 1] [lindex $widest 0] [llength $channels] $limit \
  [expr {[llength $failures] ? ", failed: [join [lmap channel $failures {format {%s %.1f um} {*}$channel}] {, }]" : ""}]]
puts "channel widths: [join [lmap channel $channels {format {%s %.1f um} {*}$channel}] {, }]"
exit [expr {$verdict ne "PASS"}]
