# Pin placement by side

set pin_groups {}

proc place_pin_group {side begin end patterns} {
  set ports [get_ports $patterns]
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.2f-%.2f" $side $begin $end]
  lappend ::pin_groups [list $side $begin $end $ports]
}

# Every port must belong to a group, so a new port can't land on an arbitrary edge.
proc place_pins_by_side {} {
  set grouped {}
  foreach group $::pin_groups {
    foreach port [lindex $group 3] {
      dict set grouped [get_name $port] 1
    }
  }
  set missing {}
  foreach port [get_ports *] {
    if {![dict exists $grouped [get_name $port]]} {
      lappend missing [get_name $port]
    }
  }
  if {[llength $missing] > 0} {
    error "ports without a side: $missing"
  }
  set table [file join flow $::env(LEVEL) pins.tsv]
  if {[file exists $table]} {
    place_pins_from_table $table
  } else {
    place_pins -hor_layers $::pin_horizontal_layer -ver_layers $::pin_vertical_layer
  }
}

# A released level keeps its pins where its hand-off has them: a new layout of it places every pin from its table,
# each within its group's span.
proc place_pins_from_table {table} {
  set sides {bottom south top north left west right east}
  set group_of {}
  foreach group $::pin_groups {
    foreach port [lindex $group 3] {
      dict set group_of [get_name $port] $group
    }
  }
  set channel [open $table]
  set placed 0
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength [set fields [split $line "\t"]]] != 7} {
      error "cannot read the pin table line: $line"
    }
    lassign $fields name side layer x y width depth
    if {![dict exists $group_of $name]} {
      error "pin $name of $table is not a port of the netlist"
    }
    lassign [dict get $group_of $name] group_side begin end
    set along [expr {$side in {south north} ? $x : $y}]
    if {[dict get $sides $group_side] ne $side || $along < $begin || $along > $end} {
      error "pin $name at $side $along lies outside its group, $group_side $begin to $end"
    }
    set size [expr {$side in {south north} ? [list $width $depth] : [list $depth $width]}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size
    incr placed
  }
  close $channel
  if {$placed != [llength [get_ports *]]} {
    error "$placed pins placed from $table, the netlist has [llength [get_ports *]] ports"
  }
  puts "Pins: $placed placed from $table"
}
