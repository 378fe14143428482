# port_pair ECO edits
# Repairs on the extracted routes close what the estimates of the earlier stages left open.
repair_design
repair_timing -setup -setup_margin $eco_setup_margin
set_crossing_hold_uncertainty
repair_timing -hold -hold_margin $eco_hold_margin
