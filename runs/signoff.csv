name,figure,value
port_pair,bench_cut_through_bp_cycles,9
port_pair,bench_output_rate_permille,1000
port_pair,cell_area_um2,371252
port_pair,core_area_um2,960997
port_pair,die_area_um2,976752
port_pair,excepted_endpoints,20
port_pair,exceptions,5
port_pair,hold_slack_ns,0.083227
port_pair,max_delays_ns,7
port_pair,period_ns,7
port_pair,power_mw,17.4266
port_pair,setup_slack_ns,0.153791
port_pair,synth_cells,15301
port_pair,timed_endpoints,19186
port_pair,wire_length_um,1.08147e+06
