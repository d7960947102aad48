source flow/pair_settings.tcl
set out $::env(STAGE_OUT)
set sdc $::env(STAGE_SDC)

read_pair_views
read_db $::env(STAGE_IN)
read_timing $sdc
read_corner_wire_values

set block [ord::get_db_block]

# TRUNK
# The clock's only sinks are the two macros' clock pins, each with the tree of its macro behind
# it, which the timing views give. Both are equal, so the trunk is balanced at the pins. The slew
# limit keeps the edge there sharp, because the macros' insertion delay grows with that slew.
set_max_transition -clock_path 0.25 [all_clocks]
clock_tree_synthesis -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_8 sg13g2_buf_16} -max_skew 0.02
set_propagated_clock [all_clocks]

# DIODES ON THE CLOCK PINS
set nets {}
foreach pin [macro_clock_pins] {
    lappend nets [$block findNet [get_full_name [get_nets -of_objects $pin]]]
}
add_macro_diodes $nets antenna_clock
global_connect
detailed_placement

# TIMING BEHIND THE TREE
set ::clock_tree_built 1
read_timing $sdc
read_corner_wire_values
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup

# HOLD AT THE PORTS
# Port budgets count from the clock port, because the pair has no registers of its own, but the
# macros' registers take the clock behind the trunk and their own trees, some 2.2 ns later at the
# slow corner. Every input then needs up to 1.8 ns of delay, more cells than one call of hold
# repair adds, so it is called up to four times, until hold is met.
set hold_margin 0.1
for {set pass 0} {$pass < 4 && [sta::worst_slack -min] < $hold_margin} {incr pass} {
    repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 100 -warn_on_max_buffer_count
}
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_pair_stage $out
report_cts -out_file $out/reports/cts.txt

write_db $out/cts.odb
write_def $out/cts.def
