# kuskokwim_xbar ECO edits
# Repairs on the extracted routes close what the estimates of the earlier stages left open. A level may give the
# tool's own settings for them, in a file of tools/ that ECO_TOOL_SETTINGS names.
if {[info exists ::env(ECO_TOOL_SETTINGS)]} {
  source $::env(ECO_TOOL_SETTINGS)
}
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
