# CLOCK
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# TEST CONTROLS
set_case_analysis 1 [get_ports scan_en]    ;# the chains shift
set_case_analysis 1 [get_ports test_mode]  ;# reset synchronizer bypassed

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]    ;# clock port before the tree, mean register arrival after it

# SCAN PORTS
# The tester reaches the chains through the chip's pads and test multiplexers, which take
# 16 ns each way at 25 MHz. That leaves the block about 24 ns from pin to first register and
# from last register to pin, far more than the chain ends need.
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# FUNCTIONAL PORTS
# The neighbours run at the same speed in shift, so these keep their function budgets.
set_input_delay {*}$outside -max 2.9 [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_output_delay {*}$outside -max 3.3 [get_ports {out_valid out_i[*] out_q[*] out_blank}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_i[*] out_q[*] out_blank}]

set chain_inputs [get_ports {cfg_in_data[*] cfg_in_start cfg_in_valid epoch_in[*]}]
set chain_outputs [get_ports {cfg_out_data[*] cfg_out_start cfg_out_valid epoch_out[*]}]
set_input_delay {*}$outside -max 2.6 $chain_inputs
set_input_delay {*}$outside -min 0.0 $chain_inputs
set_output_delay {*}$outside -max 4.9 $chain_outputs
set_output_delay {*}$outside -min 0.0 $chain_outputs

# RESET
# With test_mode high the pin drives every register's clear directly. It is held inactive
# while the chains shift, so it keeps a bound of half a period and no hold check.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# INSTANCE ID
# Tied at the chip top and static, as in function.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {cfg_id[*]}]
set_false_path -hold -from [get_ports {cfg_id[*]}]
