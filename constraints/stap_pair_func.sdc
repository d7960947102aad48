# CLOCK
create_clock -name core_clk -period 6.0606 [get_ports core_clk]
set_clock_uncertainty -setup 0.22 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

# TEST CONTROLS
set_case_analysis 0 [get_ports scan_en]    ;# held low in function
set_case_analysis 0 [get_ports test_mode]  ;# reset through the synchronizers

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# PORT ELECTRICAL
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.015 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]    ;# clock port before the tree, mean register arrival after it

# SAMPLE INPUTS
set samples [get_ports {l1_smp_valid l1_smp_i[*] l1_smp_q[*] l5_smp_valid l5_smp_i[*] l5_smp_q[*]}]
set_input_delay {*}$outside -max 2.9 $samples
set_input_delay {*}$outside -min 0.0 $samples

# COMBINED OUTPUTS
set outputs [get_ports {l1_out_valid l1_out_i[*] l1_out_q[*] l1_out_blank l5_out_valid l5_out_i[*] l5_out_q[*] l5_out_blank}]
set_output_delay {*}$outside -max 3.3 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# CHAIN AND EPOCH
# The pair meets the rest of the chip with the specified budget. Across the abutment the
# instances' own constraints split the period, 3.24 ns on the input side and 0.92 ns on the
# output side.
set chain_inputs [get_ports {cfg_in_data[*] cfg_in_start cfg_in_valid epoch_in[*]}]
set chain_outputs [get_ports {cfg_out_data[*] cfg_out_start cfg_out_valid epoch_out[*]}]
set_input_delay {*}$outside -max 2.6 $chain_inputs
set_input_delay {*}$outside -min 0.0 $chain_inputs
set_output_delay {*}$outside -max 2.6 $chain_outputs
set_output_delay {*}$outside -min 0.0 $chain_outputs

# SCAN PORTS
# In function the chain ends are plain register pins, so they take the sample and output budgets.
set_input_delay {*}$outside -max 2.9 [get_ports {l1_scan_in[*] l5_scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {l1_scan_in[*] l5_scan_in[*]}]
set_output_delay {*}$outside -max 3.3 [get_ports {l1_scan_out[*] l5_scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {l1_scan_out[*] l5_scan_out[*]}]

# RESET
# Asserted asynchronously and released through each instance's synchronizer, so the raw pin
# only gets a bound of half a period and no hold check.
set_max_delay 3.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
