# ECO stage of both tops (the base and the 6.5 ns grade): the ECO stage of flow/common/eco.tcl with the level's edits,
# with setup at the slow corner timed on the slow corner's parasitics.
#
# The stages extract the routed wires at the extraction rules' nominal values and give them to both corners. The
# sign-off and the project's checks time each corner with that extraction in the corner's units, capacitance x1.12
# at the slow corner (mk/checks.mk, PARASITICS_SCALE_slow). Where a weak driver carries a long wire the two differ
# most, and the tops' worst such paths are the snapshot paths from pclk to clk_core under their bound. On the grade's
# first layout the ECO read the worst at +0.577 ns, the sign-off at +0.189, and the metal fill then took 0.245 ns
# more (runs/13); on the base's layout of runs/16 the ECO read +0.004 ns and the sign-off -0.281. So here the ECO's
# one extraction is followed by the slow corner's parasitics, and its setup repair aims at the margin of the level's
# setup.tcl on the slack that the sign-off reads. The fast corner keeps the nominal extraction, whose hold repair the
# sign-off passed.

if {![info exists ::env(SLOW_PARASITICS_SCALE)] || [llength $::env(SLOW_PARASITICS_SCALE)] != 2} {
  error "SLOW_PARASITICS_SCALE must give the slow corner's capacitance and resistance scales"
}
lassign $::env(SLOW_PARASITICS_SCALE) slow_capacitance_scale slow_resistance_scale

rename extract_parasitics extract_nominal_parasitics
proc extract_parasitics {args} {
  extract_nominal_parasitics {*}$args
  set nominal $::results_dir/eco_nominal.spef
  set slow $::results_dir/eco_slow.spef
  extract_nominal_parasitics
  write_spef $nominal
  set scaled [exec tclsh scripts/corner_spef.tcl $nominal $slow slow $::slow_capacitance_scale \
    $::slow_resistance_scale]
  puts $scaled
  read_spef -corner slow $slow
  file delete $nominal $slow
  puts "ECO: setup at the slow corner timed on the nominal extraction with capacitance x$::slow_capacitance_scale\
    and resistance x$::slow_resistance_scale"
}

source flow/common/eco.tcl
