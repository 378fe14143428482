name,figure,value
kuskokwim_xbar,bench_cut_through_bp_cycles,9
kuskokwim_xbar,bench_output_rate_permille,1000
kuskokwim_xbar,cell_area_um2,255143
kuskokwim_xbar,core_area_um2,5.33094e+06
kuskokwim_xbar,die_area_um2,5.3792e+06
kuskokwim_xbar,excepted_endpoints,1298
kuskokwim_xbar,exceptions,10
kuskokwim_xbar,hold_slack_ns,0.092137
kuskokwim_xbar,max_delays_ns,7
kuskokwim_xbar,period_ns,7
kuskokwim_xbar,power_mw,76.1416
kuskokwim_xbar,setup_slack_ns,0.538657
kuskokwim_xbar,synth_cells,9585
kuskokwim_xbar,timed_endpoints,14959
kuskokwim_xbar,wire_length_um,2.12521e+06
kuskokwim_xbar_6p5,bench_cut_through_bp_cycles,9
kuskokwim_xbar_6p5,bench_output_rate_permille,1000
kuskokwim_xbar_6p5,cell_area_um2,288582
kuskokwim_xbar_6p5,core_area_um2,5.33094e+06
kuskokwim_xbar_6p5,die_area_um2,5.3792e+06
kuskokwim_xbar_6p5,excepted_endpoints,1298
kuskokwim_xbar_6p5,exceptions,10
kuskokwim_xbar_6p5,hold_slack_ns,0.072336
kuskokwim_xbar_6p5,max_delays_ns,6.5
kuskokwim_xbar_6p5,period_ns,6.5
kuskokwim_xbar_6p5,power_mw,83.1206
kuskokwim_xbar_6p5,setup_slack_ns,0.529401
kuskokwim_xbar_6p5,synth_cells,9513
kuskokwim_xbar_6p5,timed_endpoints,14959
kuskokwim_xbar_6p5,wire_length_um,2.13004e+06
kuskokwim_xbar_rev2,bench_cut_through_bp_cycles,9
kuskokwim_xbar_rev2,bench_output_rate_permille,1000
kuskokwim_xbar_rev2,cell_area_um2,255143
kuskokwim_xbar_rev2,core_area_um2,5.33094e+06
kuskokwim_xbar_rev2,die_area_um2,5.3792e+06
kuskokwim_xbar_rev2,excepted_endpoints,1298
kuskokwim_xbar_rev2,exceptions,10
kuskokwim_xbar_rev2,hold_slack_ns,0.092137
kuskokwim_xbar_rev2,max_delays_ns,7
kuskokwim_xbar_rev2,period_ns,7
kuskokwim_xbar_rev2,power_mw,76.1417
kuskokwim_xbar_rev2,setup_slack_ns,0.538417
kuskokwim_xbar_rev2,synth_cells,9599
kuskokwim_xbar_rev2,timed_endpoints,14959
kuskokwim_xbar_rev2,wire_length_um,2.12575e+06
port_pair,bench_cut_through_bp_cycles,9
port_pair,bench_output_rate_permille,1000
port_pair,cell_area_um2,379937
port_pair,core_area_um2,925072
port_pair,die_area_um2,940464
port_pair,excepted_endpoints,20
port_pair,exceptions,5
port_pair,hold_slack_ns,0.063644
port_pair,max_delays_ns,7
port_pair,period_ns,7
port_pair,power_mw,17.386
port_pair,setup_slack_ns,0.123659
port_pair,synth_cells,15301
port_pair,timed_endpoints,19186
port_pair,wire_length_um,1.05385e+06
port_pair_6p5,bench_cut_through_bp_cycles,9
port_pair_6p5,bench_output_rate_permille,1000
port_pair_6p5,cell_area_um2,378206
port_pair_6p5,core_area_um2,925072
port_pair_6p5,die_area_um2,940464
port_pair_6p5,excepted_endpoints,20
port_pair_6p5,exceptions,5
port_pair_6p5,hold_slack_ns,0.051595
port_pair_6p5,max_delays_ns,6.5
port_pair_6p5,period_ns,6.5
port_pair_6p5,power_mw,18.5761
port_pair_6p5,setup_slack_ns,0.129786
port_pair_6p5,synth_cells,15278
port_pair_6p5,timed_endpoints,19186
port_pair_6p5,wire_length_um,1.04198e+06
