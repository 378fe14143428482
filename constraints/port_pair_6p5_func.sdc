# port_pair_6p5 functional mode: the partition of the 6.5 ns grade
# The same clocks, ports and exceptions as the base partition's constraints. Every figure that follows the core
# clock is computed here from its period; the PHY and scan budgets are in ns, since the wires outside do not get
# faster with the clock (specification, The 6.5 ns grade).
source /opt/signoff/sdc.tcl

set period 6.5
set uncertainty 0.2

# Clocks
# The top divides clk_bp and clk_cab from clk_core with their rising edges on clk_core rising edges, and builds
# the three trees to the same latency at these pins. So each starts at time zero, and every path among them is
# timed between the nearest edges.
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_bp -period [expr {2 * $period}] [get_ports clk_bp]
create_clock -name clk_cab -period [expr {4 * $period}] [get_ports clk_cab]

# Clock tree and margins
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
set_clock_uncertainty -setup $uncertainty [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Functional resets selected
# scan_mode low routes rst_n through the reset synchronizers. The scan enable stays free, so that shift paths
# are timed and repaired in this mode too.
set_case_analysis 0 [get_ports scan_mode]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets against the mean clock arrival
set core [at_mean_arrival clk_core]
set bp [at_mean_arrival clk_bp]
set cab [at_mean_arrival clk_cab]

# Crossbar side
# The partition's shares of a core cycle (specification, The 6.5 ns grade, Core-cycle budget): out of a boundary
# register to its pin, into the destination stream from its pin, and from ready or configuration at its pin, each
# with the capture flop's setup. The top takes the rest of the cycle after the uncertainty.
set out_share 0.8
set dst_share 1.8
set ready_share 2.5

# Registered outputs
set outputs [get_ports {bp_src_* bp_req_* bp_dst_credit bp_event*
                        cab_src_* cab_req_* cab_dst_credit cab_event*}]
set_output_delay {*}$core -max [expr {$period - $uncertainty - $out_share}] $outputs
set_output_delay {*}$core -min 0.0 $outputs

# Destination stream
set inputs [get_ports {bp_dst_valid bp_dst_data* bp_dst_flag* bp_dst_abort
                       cab_dst_valid cab_dst_data* cab_dst_flag* cab_dst_abort}]
set_input_delay {*}$core -max [expr {$period - $uncertainty - $dst_share}] $inputs
set_input_delay {*}$core -min 0.0 $inputs

# Ready and configuration
set inputs [get_ports {bp_ready bp_cfg_* cab_ready cab_cfg_*}]
set_input_delay {*}$core -max [expr {$period - $uncertainty - $ready_share}] $inputs
set_input_delay {*}$core -min 0.0 $inputs

# Backplane PHY
# The budget at the block pin is 9.1 ns each way, as in the base grade. The top's south strip adds its port buffer
# and about 20 um of wire, so 0.4 ns more is taken here. The forwarded clock and these registers share one
# insertion target.
set inputs [get_ports {bp_rx_data* bp_rx_flag*}]
set outputs [get_ports {bp_tx_data* bp_tx_flag*}]
set_input_delay {*}$bp -max 9.5 $inputs
set_input_delay {*}$bp -min 0.0 $inputs
set_output_delay {*}$bp -max 9.5 $outputs
set_output_delay {*}$bp -min 0.0 $outputs

# Cable PHY, with the same 0.4 ns for the south strip
set inputs [get_ports {cab_rx_data* cab_rx_flag*}]
set outputs [get_ports {cab_tx_data* cab_tx_flag*}]
set_input_delay {*}$cab -max 13.0 $inputs
set_input_delay {*}$cab -min 0.0 $inputs
set_output_delay {*}$cab -max 13.0 $outputs
set_output_delay {*}$cab -min 0.0 $outputs

# Scan ports
# Scan enable has 2.0 ns for the top's tree that carries it across the die to every partition, scan in and out
# 1.0 ns for the top's wiring.
set_input_delay {*}$core -max 3.0 [get_ports scan_en]
set_input_delay {*}$core -min 0.0 [get_ports scan_en]
set inputs [get_ports scan_in*]
set outputs [get_ports scan_out*]
set_input_delay {*}$core -max 2.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 2.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# Asynchronous reset
# rst_n only enters the reset synchronizers here, so it needs no clock edge, only a bound on its spread of one
# core cycle.
set_max_delay $period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
