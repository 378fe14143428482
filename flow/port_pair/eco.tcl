# port_pair ECO edits
# Repairs on the extracted routes close what the estimates of the earlier stages left open. The sign-off's slow
# corner takes the extraction's capacitance times 1.12, so loads are held 12% under their limits here: an SRAM read
# data net came to 65.25 fF there against its 64 fF.
repair_design -cap_margin 12
repair_timing -setup -setup_margin $eco_setup_margin
set_crossing_hold_uncertainty
repair_timing -hold -hold_margin $eco_hold_margin
