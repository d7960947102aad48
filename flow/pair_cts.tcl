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
# it, which the timing views give. The port stands midway between them on the north edge, and
# each pin gets a strong buffer of its own beside the port, which drives one wire of double width
# and spacing along the ring to it. A stock tree put a root buffer at the port and a second level
# next to each pin, 0.40 ns at the slow corner, and the pair's outputs count that delay into
# their 3.3 ns budget. Both branches are alike, so the macros are clocked together.
set_max_transition -clock_path 0.25 [all_clocks]
set dbu [$block getDbUnitsPerMicron]
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
create_ndr -name clock_trunk -width *2 -spacing *2
foreach pin [macro_clock_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    set side [expr {[[[$block findInst $inst] getBBox] xMin] / double($dbu) < $port_x ? -1 : 1}]
    set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pin \
        -location [list [expr {$port_x + 8.0 * $side}] [expr {$port_y - 12.0}]] \
        -buffer_name clock_trunk_$inst -net_name clock_trunk_$inst]
    set_dont_touch $buffer
    set net [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    [$block findNet $net] setSigType CLOCK
    assign_ndr -ndr clock_trunk -net $net
}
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

write_db $out/cts.odb
write_def $out/cts.def
