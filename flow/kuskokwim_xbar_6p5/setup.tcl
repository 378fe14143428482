# kuskokwim_xbar_6p5 settings: the top of the 6.5 ns grade
# The grade is the base top in the same outline and floorplan: it takes the base's settings, changes those that
# follow the core clock period, and takes its pins from the base's layout. Its netlist carries the base's module
# name, so the stages that name the level by its module use the base's scripts.
source flow/kuskokwim_xbar/setup.tcl
set level kuskokwim_xbar

# Spare cells: the reach of the partition's grade, from a tenth of 6.5 ns (flow/port_pair_6p5/setup.tcl)
set spare_reach 181.0

# Pins
# The pin placer picks each pin's place from the netlist and the partitions' pins, so the grade's own run moved most
# of the top's pins. The grade is a drop-in for the base, so in place of that run every pin goes where the base's
# routed layout has it.
set base_layout [file join [file dirname $::env(RESULTS_DIR)] kuskokwim_xbar final.def]

proc place_pins {args} {
  set channel [open $::base_layout]
  set text [read $channel]
  close $channel
  if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> units]
      || ![regexp {\nPINS \d+ ;\n(.*?)\nEND PINS} $text -> pins]} {
    error "no units or pins in $::base_layout"
  }
  set placed 0
  foreach entry [regexp -all -inline {\- \S+ \+ NET [^;]*;} $pins] {
    if {[regexp {\+ SPECIAL} $entry]} {
      continue
    }
    if {![regexp {^\- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;$} \
          $entry -> name layer x1 y1 x2 y2 x y]} {
      error "cannot read the pin entry: $entry"
    }
    set name [string map {\\ {}} $name]
    place_pin -pin_name $name -layer $layer \
      -location [list [expr {($x + ($x1 + $x2) / 2.0) / $units}] [expr {($y + ($y1 + $y2) / 2.0) / $units}]] \
      -pin_size [list [expr {($x2 - $x1) / double($units)}] [expr {($y2 - $y1) / double($units)}]]
    incr placed
  }
  if {$placed != [llength [get_ports *]]} {
    error "$placed pins placed from $::base_layout, the netlist has [llength [get_ports *]] ports"
  }
  puts "Pins: $placed placed where $::base_layout has them"
}

# ECO
# The sign-off's extraction leaves the metal fill out. The project's timing check with the fill's parasitics
# (make check-fill-timing) found the fill's coupling taking 0.234 and 0.245 ns from the two worst snapshot paths
# (pclk to clk_core, under their 6.5 ns bound) in the first grade layout (runs/13), which then missed by 0.090 ns.
# Those paths lie in the top alone. Its ECO, which times setup as the sign-off does (flow/kuskokwim_xbar_6p5/eco.tcl),
# repairs every path to 0.3 ns, the fill's loss there with a little to spare.
set eco_setup_margin 0.3
