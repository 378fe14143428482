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
  place_pins -hor_layers $::pin_horizontal_layer -ver_layers $::pin_vertical_layer
}
