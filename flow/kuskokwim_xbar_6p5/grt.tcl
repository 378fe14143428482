# Global route stage of the 6.5 ns grade's top: the base top's stage (flow/common/grt.tcl), with the top's long
# nets rebuilt as repeated trunks just before the first global route (flow/kuskokwim_xbar_6p5/trunks.tcl).
# The repairs of placement and of the clock tree timed these nets on the placement's wire estimate and strung
# single-drive buffers along them (two sg13g2_buf_1 took 2.64 ns of the worst crossbar path in the first grade
# layout). Only the first full route rebuilds them, not the repair's incremental routes.
source flow/kuskokwim_xbar_6p5/trunks.tcl

rename global_route route_globally
proc global_route {args} {
  if {![info exists ::trunks_built] && "-start_incremental" ni $args && "-end_incremental" ni $args} {
    set ::trunks_built 1
    build_trunks
    detailed_placement
    global_connect
  }
  route_globally {*}$args
}

source flow/common/grt.tcl
