source flow/settings.tcl
source flow/backend.tcl
set corner $::env(LEAF_CORNER)

# DESIGN
define_corners $corner
read_kit
read_verilog $::env(LEAF_NETLIST)
link_design $::env(LEAF_TOP)
read_spef $::env(LEAF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEAF_SDC)
set_propagated_clock [all_clocks]

# ARRIVAL OF EACH LEAF
# The mean rising arrival at the flip-flops of every net that clocks one, and the mean over all.
set arrivals [rise_arrivals [flop_clock_pins] $corner]
set leaves [dict create]
dict for {pin arrival} $arrivals {
    set net [get_full_name [get_nets -of_objects [get_pins $pin]]]
    dict lappend leaves $net $arrival
}
set out [open $::env(LEAF_OUT) w]
lassign [spread [dict values $arrivals]] first mean last
puts $out [format "mean %.4f" $mean]
dict for {net values} $leaves {
    lassign [spread $values] low average high
    puts $out [format "leaf %s %.4f %d" $net $average [llength $values]]
}
close $out
