name,figure,value
kuskokwim_xbar,bench_cut_through_bp_cycles,9
kuskokwim_xbar,bench_output_rate_permille,1000
kuskokwim_xbar,cell_area_um2,273002
kuskokwim_xbar,core_area_um2,5.33094e+06
kuskokwim_xbar,die_area_um2,5.3792e+06
kuskokwim_xbar,excepted_endpoints,1316
kuskokwim_xbar,exceptions,10
kuskokwim_xbar,hold_slack_ns,0.07787
kuskokwim_xbar,max_delays_ns,7
kuskokwim_xbar,period_ns,7
kuskokwim_xbar,power_mw,75.9857
kuskokwim_xbar,setup_slack_ns,0.435096
kuskokwim_xbar,synth_cells,9860
kuskokwim_xbar,timed_endpoints,16832
kuskokwim_xbar,wire_length_um,2.11229e+06
kuskokwim_xbar_6p5,bench_cut_through_bp_cycles,9
kuskokwim_xbar_6p5,bench_output_rate_permille,1000
kuskokwim_xbar_6p5,cell_area_um2,309569
kuskokwim_xbar_6p5,core_area_um2,5.33094e+06
kuskokwim_xbar_6p5,die_area_um2,5.3792e+06
kuskokwim_xbar_6p5,excepted_endpoints,1316
kuskokwim_xbar_6p5,exceptions,10
kuskokwim_xbar_6p5,hold_slack_ns,0.07112
kuskokwim_xbar_6p5,max_delays_ns,6.5
kuskokwim_xbar_6p5,period_ns,6.5
kuskokwim_xbar_6p5,power_mw,83.3843
kuskokwim_xbar_6p5,setup_slack_ns,0.302558
kuskokwim_xbar_6p5,synth_cells,9887
kuskokwim_xbar_6p5,timed_endpoints,16832
kuskokwim_xbar_6p5,wire_length_um,2.16811e+06
kuskokwim_xbar_rev2,bench_cut_through_bp_cycles,9
kuskokwim_xbar_rev2,bench_output_rate_permille,1000
kuskokwim_xbar_rev2,cell_area_um2,273002
kuskokwim_xbar_rev2,core_area_um2,5.33094e+06
kuskokwim_xbar_rev2,die_area_um2,5.3792e+06
kuskokwim_xbar_rev2,excepted_endpoints,1316
kuskokwim_xbar_rev2,exceptions,10
kuskokwim_xbar_rev2,hold_slack_ns,0.07787
kuskokwim_xbar_rev2,max_delays_ns,7
kuskokwim_xbar_rev2,period_ns,7
kuskokwim_xbar_rev2,power_mw,75.9861
kuskokwim_xbar_rev2,setup_slack_ns,0.317717
kuskokwim_xbar_rev2,synth_cells,9742
kuskokwim_xbar_rev2,timed_endpoints,16832
kuskokwim_xbar_rev2,wire_length_um,2.11315e+06
port_pair,bench_cut_through_bp_cycles,9
port_pair,bench_output_rate_permille,1000
port_pair,cell_area_um2,380875
port_pair,core_area_um2,925072
port_pair,die_area_um2,940464
port_pair,excepted_endpoints,20
port_pair,exceptions,5
port_pair,hold_slack_ns,0.055706
port_pair,max_delays_ns,7
port_pair,period_ns,7
port_pair,power_mw,17.3327
port_pair,setup_slack_ns,0.01042
port_pair,synth_cells,15696
port_pair,timed_endpoints,19200
port_pair,wire_length_um,1.02837e+06
port_pair_6p5,bench_cut_through_bp_cycles,9
port_pair_6p5,bench_output_rate_permille,1000
port_pair_6p5,cell_area_um2,382621
port_pair_6p5,core_area_um2,925072
port_pair_6p5,die_area_um2,940464
port_pair_6p5,excepted_endpoints,20
port_pair_6p5,exceptions,5
port_pair_6p5,hold_slack_ns,0.031209
port_pair_6p5,max_delays_ns,6.5
port_pair_6p5,period_ns,6.5
port_pair_6p5,power_mw,18.5645
port_pair_6p5,setup_slack_ns,0.088415
port_pair_6p5,synth_cells,15688
port_pair_6p5,timed_endpoints,19200
port_pair_6p5,wire_length_um,1.04418e+06
