# PAIR OUTPUT BUDGETS
# The pair's outputs have 6.06 - 0.22 - 3.3 = 2.54 ns from the pair's clock port; its trunk takes
# 0.30 ns of them and its port buffer 0.12 ns, so a macro output must be at its pin 2.12 ns after
# the macro's clock pin.
# Counted from a mean insertion of about 1.9 ns that is 5.6 ns outside. The layout stages hold
# out_* and scan_out to it once the tree is built; sign-off times the macro to the specified 3.3 ns
# and the pair to its own budget.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set outputs [get_ports {out_valid out_i[*] out_q[*] out_blank scan_out[*]}]
set_output_delay {*}$outside -max 5.6 $outputs

# The hold repair keeps 0.1 ns of margin for what routing takes. These outputs leave early flops
# that stand at their pins, where routing changes little, and padding them costs the pair's
# setup, so the repair keeps 0.02 ns on them.
set_output_delay {*}$outside -min 0.08 $outputs

# The chain and epoch outputs leave early pass registers at the east edge alike. Their padding
# went into the output buffer, which became a 0.7 ns delay cell on epoch_out[0] (run r23's first
# layout), so they take the same allowance; the clock ECO stage reads their hold by sign-off's rule.
set_output_delay {*}$outside -min 0.08 [get_ports {cfg_out_data[*] cfg_out_start cfg_out_valid epoch_out[*]}]
