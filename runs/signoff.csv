name,figure,value
stap,bench_clocks_per_output,6
stap,bench_latency_excess_clocks,10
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
stap,wire_length_um,2.69714e+06
