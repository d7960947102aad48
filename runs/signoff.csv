name,figure,value
stap,bench_clocks_per_output,6
stap,bench_latency_excess_clocks,16
stap,bench_reference_latency_excess_clocks,16
stap,cell_area_um2,877584
stap,core_area_um2,1.80956e+06
stap,die_area_um2,1.85683e+06
stap,excepted_endpoints,12786
stap,exceptions,12
stap,hold_slack_ns,0.084681
stap,latency_excess_spread_clocks,0
stap,max_delays_ns,30.6
stap,period_ns,7.2727
stap,power_mw,76.2578
stap,setup_slack_ns,0.584112
stap,synth_cells,51518
stap,timed_endpoints,38615
stap,wire_length_um,2.84262e+06
stap_pair,bench_latency_excess_clocks,16
stap_pair,cell_area_um2,22759.8
stap_pair,core_area_um2,3.99231e+06
stap_pair,die_area_um2,4.03489e+06
stap_pair,excepted_endpoints,16
stap_pair,exceptions,8
stap_pair,hold_slack_ns,0.232408
stap_pair,max_delays_ns,23.6
stap_pair,period_ns,7.2727
stap_pair,power_mw,154.524
stap_pair,setup_slack_ns,0.253732
stap_pair,synth_cells,2
stap_pair,timed_endpoints,848
stap_pair,wire_length_um,42474.8
