# port_pair_6p5 scan shift mode: the 6.5 ns grade shifts at the base's 40 ns, so these are the base's shift constraints
source /opt/signoff/sdc.tcl

# Shift clock
# In shift the top's bypass muxes drive clk_core onto all three clock pins, so they carry one clock.
create_clock -name clk_core -period 40.0 [get_ports {clk_core clk_bp clk_cab}]

# Clock tree and margins
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup 0.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Scan shift selected
# scan_mode high takes rst_n past the reset synchronizers to every flop, and scan_en high selects the scan
# inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Tester ports
# Every data port, rst_n included, is timed against the shift clock. The tester's half cycle at the top's pins
# grows by 2.0 ns for the top's wires to this level.
set core [at_mean_arrival clk_core]
set inputs [lmap port [all_inputs] {
    if {[get_name $port] in {clk_core clk_bp clk_cab scan_mode scan_en}} continue
    set port
}]
set_input_delay {*}$core -max 22.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 22.0 [all_outputs]
set_output_delay {*}$core -min 0.0 [all_outputs]
