# CLOCK
# The timing models are written from this file, so it leaves out what the top sets itself
# (uncertainty, port budgets, loads, the reset and ID strap exceptions) and the port drivers,
# which the model would count into every arc.
create_clock -name core_clk -period 6.0606 [get_ports core_clk]

# TEST CONTROLS
set_case_analysis 0 [get_ports scan_en]    ;# held low in function
set_case_analysis 0 [get_ports test_mode]  ;# reset through the synchronizers

# DERATES
# The model takes them into its setup and hold checks and leaves its delays plain, so the top's own
# derates count once on every path through the block.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
