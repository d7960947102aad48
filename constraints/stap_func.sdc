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
set_input_delay {*}$outside -max 2.9 [get_ports {smp_valid smp_i[*] smp_q[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {smp_valid smp_i[*] smp_q[*]}]

# COMBINED OUTPUT
set_output_delay {*}$outside -max 3.3 [get_ports {out_valid out_i[*] out_q[*] out_blank}]
set_output_delay {*}$outside -min 0.0 [get_ports {out_valid out_i[*] out_q[*] out_blank}]

# CHAIN AND EPOCH
# These ports meet the neighbouring instance at the abutment, where both halves share one
# period. The pass registers stand at the east edge, beside the outputs, so the input side
# carries the wire across the strip. The inputs keep the specified 2.6 ns outside, which leaves
# them 3.24 ns inside. The pair's own outputs have 3.24 ns from its clock port, of which the
# trunk and the port buffer take 0.42 ns, so a pass register's output must be at its pin 2.82 ns
# after the macro's clock pin, 0.92 ns after a mean insertion of about 1.9 ns, which is 4.9 ns
# outside. Together the two halves take 4.16 of the 5.84 ns.
set chain_inputs [get_ports {cfg_in_data[*] cfg_in_start cfg_in_valid epoch_in[*]}]
set chain_outputs [get_ports {cfg_out_data[*] cfg_out_start cfg_out_valid epoch_out[*]}]
set_input_delay {*}$outside -max 2.6 $chain_inputs
set_input_delay {*}$outside -min 0.0 $chain_inputs
set_output_delay {*}$outside -max 4.9 $chain_outputs
set_output_delay {*}$outside -min 0.0 $chain_outputs

# SCAN PORTS
# In function the chain ends are plain register pins, so they take the sample and output budgets.
set_input_delay {*}$outside -max 2.9 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 3.3 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# RESET
# Asserted asynchronously and released through the synchronizer, so the raw pin only gets a
# bound of half a period to the synchronizer and no hold check.
# Synthesis gates a register's clock only where every path into its clear is timed without an
# exception, and it does not follow the case analysis on test_mode there. It therefore reads
# the pin and test_mode as inputs with the same half-period budget.
if {[info exists ::gating_synthesis] && $::gating_synthesis} {
    set_input_delay {*}$outside -max 3.0 [get_ports {core_rst_n test_mode}]
    set_input_delay {*}$outside -min 0.0 [get_ports {core_rst_n test_mode}]
} else {
    set_max_delay 3.0 -ignore_clock_latency -from [get_ports core_rst_n]
    set_false_path -hold -from [get_ports core_rst_n]
}

# INSTANCE ID
# The strap is tied at the chip top and never changes while the block runs, so it has no
# timing relation to the clock. A bound of one period keeps its wires short.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports {cfg_id[*]}]
set_false_path -hold -from [get_ports {cfg_id[*]}]
