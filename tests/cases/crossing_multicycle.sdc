# Functional constraints with a multicycle path between the backplane and core clocks that no comment explains
source constraints/kuskokwim_xbar_func.sdc

set_multicycle_path 2 -setup -from [get_clocks clk_bp] -to [get_clocks clk_core]
