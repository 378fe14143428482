# kuskokwim_xbar_6p5 settings: the top of the 6.5 ns grade
# The grade is the base top in the same outline and floorplan: it takes the base's settings, changes those that
# follow the core clock period, and takes its pins from the base's layout. Its netlist carries the base's module
# name, so the stages that name the level by its module use the base's scripts.
source flow/kuskokwim_xbar/setup.tcl
set level kuskokwim_xbar

# Timing repair: the global route stage keeps the margin with which the grade's layout passed (runs/15, runs/16). Its
# repeated trunks carry the long request nets that the base's larger margin is for.
set route_setup_margin 0.05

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
    if {![regexp {^\- (\S+) .*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) N ;$} \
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
# Those paths lie in the top alone. Its ECO, which times setup as the sign-off does (flow/common/eco_slow_setup.tcl),
# repairs every path to 0.3 ns, the fill's loss there with a little to spare.
set eco_setup_margin 0.3

# Trunks
# The global route stage rebuilds the top's long nets on the crossbar, request, grant, ready and snapshot paths as
# repeated trunks (flow/kuskokwim_xbar_6p5/grt.tcl). Cells, spacing and least length are derived in the timing
# constraints (section Repeated trunks of the grade's top). The snapshot path from pclk to clk_core is among them
# because its long select nets had single-drive gates and buffers on them, which the fill's coupling slowed most.
set trunk_source_pins {u_pair*/*_src_* u_pair*/*_req_*}
set trunk_sink_pins {u_pair*/*_dst_valid u_pair*/*_dst_data* u_pair*/*_dst_flag* u_pair*/*_ready g_output*u_allocator*/D
  u_counter_bank.snapshot_value*/D}
set repair_buffer_names {^(rebuffer|fanout|max_length|load_slew|split|wire)\d+$}
set repeater_cell sg13g2_buf_16
set repeater_gate_cell sg13g2_buf_8
set repeater_group_cell sg13g2_buf_4
set repeater_group_reach 200.0
set repeater_spacing 1700.0
set repeater_min_length 200.0
set partition_output_strength 2
set max_fanout 8

# Global route
# The top's tightest gcell lies on Metal2 at the south-west corner of the clock generator's group, where the
# APB block's wires turn north. It was 94% full in the first grade layout and full once the trunks changed the
# order in which the router takes the nets, so Metal2 gives up a little less than in the base.
set layer_adjustments {Metal2 0.6 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
