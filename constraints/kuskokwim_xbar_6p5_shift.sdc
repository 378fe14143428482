# kuskokwim_xbar_6p5 scan shift mode: the 6.5 ns grade shifts at the base's 40 ns, so these are the base's shift constraints
source /opt/signoff/sdc.tcl

# Shift clock
# scan_mode high makes each clock mux pass clk_core, so every register and forwarded clock runs on it.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
foreach lane {0 1 2 3} {
    create_generated_clock -name bp${lane}_clk -source [get_ports clk_core] -divide_by 1 [get_ports bp${lane}_clk]
    create_generated_clock -name cab${lane}_clk -source [get_ports clk_core] -divide_by 1 [get_ports cab${lane}_clk]
}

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
# scan_mode high selects clk_core in every clock mux and takes both resets past their synchronizers, and
# scan_en high selects the scan inputs of every flop and opens every clock gate.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Tester ports
# Every data port, both resets included, is timed against the shift clock with half of its cycle. pclk is
# left out, since its mux passes clk_core.
set core [at_mean_arrival clk_core]
set inputs [lmap port [all_inputs] {
    if {[get_name $port] in {clk_core pclk scan_mode scan_en}} continue
    set port
}]
set outputs [lmap port [all_outputs] {
    if {[regexp {^(bp|cab)[0-3]_clk$} [get_name $port]]} continue
    set port
}]
set_input_delay {*}$core -max 20.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 20.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs
