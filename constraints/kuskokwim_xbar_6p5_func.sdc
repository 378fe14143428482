# kuskokwim_xbar_6p5 functional mode: the top of the 6.5 ns grade
# The same clocks, ports and exceptions as the base top's constraints. Every figure that follows the core clock is
# computed here from its period; the divided clocks follow it through their generated clocks. The PHY and APB
# budgets stay in ns, since the wires outside the block do not get faster with the clock (specification, The 6.5 ns
# grade).
source /opt/signoff/sdc.tcl

set period 6.5

# Core clock
create_clock -name clk_core -period $period [get_ports clk_core]

# Divided clocks
# Each is created on its bypass mux output, one gate after the divider flop, because a clock created on the
# divider's own output stops the clock tree builder.
set bp_root [get_pins u_clock_gen.u_bp_mux.u_mux/X]
set cab_root [get_pins u_clock_gen.u_cab_mux.u_mux/X]
create_generated_clock -name clk_bp -source [get_ports clk_core] -divide_by 2 $bp_root
create_generated_clock -name clk_cab -source [get_ports clk_core] -divide_by 4 $cab_root

# Forwarded clocks
foreach lane {0 1 2 3} {
    create_generated_clock -name bp${lane}_clk -source $bp_root -master_clock clk_bp -divide_by 1 \
        [get_ports bp${lane}_clk]
    create_generated_clock -name cab${lane}_clk -source $cab_root -master_clock clk_cab -divide_by 1 \
        [get_ports cab${lane}_clk]
}

# APB clock
create_clock -name pclk -period 20.0 [get_ports pclk]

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

# Functional clocks selected
# The clock muxes pass the divided clocks and pclk only while scan_mode is low. The scan enable stays free, so
# that shift paths are timed and repaired in this mode too.
set_case_analysis 0 [get_ports scan_mode]

# The clock search of OpenSTA's check_setup does not stop at that constant, and finds clk_core on the APB
# registers through the APB mux. The muxes' scan clock inputs are therefore cut as well, which changes no timing.
set scan_clock_muxes [get_cells {u_clock_gen.u_bp_mux.u_mux u_clock_gen.u_cab_mux.u_mux u_clock_gen.u_apb_mux.u_mux}]
set_disable_timing -from A1 -to X $scan_clock_muxes

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Backplane and cable PHYs
# Each PHY port counts from its forwarded clock at the block pin. That clock is generated on the output port, so
# its tree latency is part of both the launch and the capture time.
foreach lane {0 1 2 3} {
    set inputs [get_ports "bp${lane}_rx_*"]
    set outputs [get_ports "bp${lane}_tx_*"]
    set_input_delay -clock bp${lane}_clk -max 9.1 $inputs
    set_input_delay -clock bp${lane}_clk -min 0.0 $inputs
    set_output_delay -clock bp${lane}_clk -max 9.1 $outputs
    set_output_delay -clock bp${lane}_clk -min 0.0 $outputs

    set inputs [get_ports "cab${lane}_rx_*"]
    set outputs [get_ports "cab${lane}_tx_*"]
    set_input_delay -clock cab${lane}_clk -max 12.6 $inputs
    set_input_delay -clock cab${lane}_clk -min 0.0 $inputs
    set_output_delay -clock cab${lane}_clk -max 12.6 $outputs
    set_output_delay -clock cab${lane}_clk -min 0.0 $outputs
}

# APB, against pclk at its pin
set inputs [get_ports {paddr* psel penable pwrite pwdata* pstrb* pprot*}]
set outputs [get_ports {prdata* pready pslverr}]
set_input_delay -clock pclk -max 9.0 $inputs
set_input_delay -clock pclk -min 0.0 $inputs
set_output_delay -clock pclk -max 9.0 $outputs
set_output_delay -clock pclk -min 0.0 $outputs

# Scan ports, against the mean core clock arrival
# The tester holds scan enable for many core cycles around a capture, and the chain ends are read only in the
# shift mode. A 1.0 ns budget outside leaves most of the cycle to the scan-enable tree across the die.
set core [at_mean_arrival clk_core]
set inputs [get_ports {scan_en scan_in*}]
set outputs [get_ports scan_out*]
set_input_delay {*}$core -max 1.0 $inputs
set_input_delay {*}$core -min 0.0 $inputs
set_output_delay {*}$core -max 1.0 $outputs
set_output_delay {*}$core -min 0.0 $outputs

# APB to core crossings
# Marks, timeouts and the snapshot select are held on pclk and taken into the core domain under a request
# toggle that passes a two-flop synchronizer, and the APB reset enters a two-flop synchronizer of the core.
# pclk is asynchronous, so these paths get a bound of one core cycle on their data path instead of a clock
# edge pair.
set_max_delay $period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]

# Core to APB crossings
# The acknowledge toggles return through two-flop synchronizers on pclk, and the snapshot value is held until
# the APB side takes it under its synchronized acknowledge. They get the same bound of one core cycle.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# Asynchronous resets
# rst_n and presetn only enter reset synchronizers here, in this level and in the partitions, so they need no
# clock edge, only a bound on their spread.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_n presetn}]
set_false_path -hold -from [get_ports {rst_n presetn}]
