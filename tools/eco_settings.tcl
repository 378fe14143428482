# Settings of the place-and-route tool for the base top's ECO stage, which flow/kuskokwim_xbar/eco.tcl sources when the
# stage names this file in ECO_TOOL_SETTINGS (the Makefile, kuskokwim_xbar_eco_ENV).
#
# The price of speed in cell area. The top's cells take about a sixth of its core (478% of their area free at the ECO
# of runs/16), and at the tool's default price its setup repair stopped at +0.093 ns of its 0.3 ns margin on the
# request path from a partition into an allocator, which the sign-off then read at -0.010 ns. Cell area counts for
# little there.
set_opt_config -area_per_period 20
