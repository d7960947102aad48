name,figure,value
stap,bench_clocks_per_output,6
stap,bench_latency_excess_clocks,16
stap,bench_reference_latency_excess_clocks,16
stap,cell_area_um2,782420
stap,core_area_um2,1.68178e+06
stap,die_area_um2,1.72728e+06
stap,excepted_endpoints,11210
stap,exceptions,12
stap,hold_slack_ns,0.090579
stap,latency_excess_spread_clocks,0
stap,max_delays_ns,30.6
stap,period_ns,7.2727
stap,power_mw,36.7346
stap,setup_slack_ns,0.511224
stap,synth_cells,40763
stap,timed_endpoints,35323
stap,wire_length_um,2.43139e+06
stap_165,bench_clocks_per_output,6
stap_165,bench_latency_excess_clocks,16
stap_165,bench_reference_latency_excess_clocks,16
stap_165,cell_area_um2,827729
stap_165,core_area_um2,1.68178e+06
stap_165,die_area_um2,1.72728e+06
stap_165,excepted_endpoints,11146
stap_165,exceptions,12
stap_165,hold_slack_ns,0.005869
stap_165,latency_excess_spread_clocks,0
stap_165,max_delays_ns,36
stap_165,period_ns,6.0606
stap_165,power_mw,46.7412
stap_165,setup_slack_ns,0.438122
stap_165,synth_cells,43254
stap_165,timed_endpoints,35313
stap_165,wire_length_um,2.5348e+06
stap_165_eco,bench_clocks_per_output,6
stap_165_eco,bench_latency_excess_clocks,16
stap_165_eco,bench_reference_latency_excess_clocks,16
stap_165_eco,cell_area_um2,827729
stap_165_eco,core_area_um2,1.68178e+06
stap_165_eco,die_area_um2,1.72728e+06
stap_165_eco,excepted_endpoints,11186
stap_165_eco,exceptions,12
stap_165_eco,hold_slack_ns,0.007882
stap_165_eco,latency_excess_spread_clocks,0
stap_165_eco,max_delays_ns,36
stap_165_eco,period_ns,6.0606
stap_165_eco,power_mw,47.0236
stap_165_eco,setup_slack_ns,0.188018
stap_165_eco,synth_cells,43394
stap_165_eco,timed_endpoints,35433
stap_165_eco,wire_length_um,2.55902e+06
stap_eco,bench_clocks_per_output,6
stap_eco,bench_latency_excess_clocks,16
stap_eco,bench_reference_latency_excess_clocks,16
stap_eco,cell_area_um2,801983
stap_eco,core_area_um2,1.68178e+06
stap_eco,die_area_um2,1.72728e+06
stap_eco,excepted_endpoints,11210
stap_eco,exceptions,12
stap_eco,hold_slack_ns,0.090633
stap_eco,latency_excess_spread_clocks,0
stap_eco,max_delays_ns,30.6
stap_eco,period_ns,7.2727
stap_eco,power_mw,36.7927
stap_eco,setup_slack_ns,0.483907
stap_eco,synth_cells,41151
stap_eco,timed_endpoints,35323
stap_eco,wire_length_um,2.46339e+06
stap_pair,bench_latency_excess_clocks,16
stap_pair,cell_area_um2,22373.4
stap_pair,core_area_um2,3.72284e+06
stap_pair,die_area_um2,3.76383e+06
stap_pair,excepted_endpoints,16
stap_pair,exceptions,8
stap_pair,hold_slack_ns,0.236003
stap_pair,max_delays_ns,23.6
stap_pair,period_ns,7.2727
stap_pair,power_mw,75.5103
stap_pair,setup_slack_ns,0.126247
stap_pair,synth_cells,2
stap_pair,timed_endpoints,848
stap_pair,wire_length_um,41037.6
stap_pair_165,bench_latency_excess_clocks,16
stap_pair_165,cell_area_um2,22251.8
stap_pair_165,core_area_um2,3.72284e+06
stap_pair_165,die_area_um2,3.76383e+06
stap_pair_165,excepted_endpoints,16
stap_pair_165,exceptions,8
stap_pair_165,hold_slack_ns,0.115272
stap_pair_165,max_delays_ns,23
stap_pair_165,period_ns,6.0606
stap_pair_165,power_mw,95.8029
stap_pair_165,setup_slack_ns,0.022208
stap_pair_165,synth_cells,2
stap_pair_165,timed_endpoints,848
stap_pair_165,wire_length_um,40593.2
stap_pair_165_eco,bench_latency_excess_clocks,16
stap_pair_165_eco,cell_area_um2,22251.8
stap_pair_165_eco,core_area_um2,3.72284e+06
stap_pair_165_eco,die_area_um2,3.76383e+06
stap_pair_165_eco,excepted_endpoints,16
stap_pair_165_eco,exceptions,8
stap_pair_165_eco,hold_slack_ns,0.114885
stap_pair_165_eco,max_delays_ns,23
stap_pair_165_eco,period_ns,6.0606
stap_pair_165_eco,power_mw,96.3679
stap_pair_165_eco,setup_slack_ns,0.021368
stap_pair_165_eco,synth_cells,2
stap_pair_165_eco,timed_endpoints,848
stap_pair_165_eco,wire_length_um,40593.2
stap_pair_eco,bench_latency_excess_clocks,16
stap_pair_eco,cell_area_um2,22395.1
stap_pair_eco,core_area_um2,3.72284e+06
stap_pair_eco,die_area_um2,3.76383e+06
stap_pair_eco,excepted_endpoints,16
stap_pair_eco,exceptions,8
stap_pair_eco,hold_slack_ns,0.232207
stap_pair_eco,max_delays_ns,23.6
stap_pair_eco,period_ns,7.2727
stap_pair_eco,power_mw,75.6303
stap_pair_eco,setup_slack_ns,0.126429
stap_pair_eco,synth_cells,2
stap_pair_eco,timed_endpoints,848
stap_pair_eco,wire_length_um,41188.6
