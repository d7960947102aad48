source flow/settings.tcl
source flow/backend.tcl
set corner $::env(CHECK_CORNER)
set side $::env(CHECK_SIDE)
set views $::env(CHECK_VIEWS)
set top $::env(CHECK_TOP)

# DESIGN
# The extracted netlist with the kit's Liberty of the corner, or the block's model in a wrapper
foreach lef [list $tech_lef $cell_lef] { read_lef $lef }
if {$side eq "netlist"} {
    foreach ram $ram_masters { read_lef $kit/sg13g2_sram/lef/$ram.lef }
    foreach lib $corner_libs($corner) { read_liberty $lib }
    read_verilog $views/$top.v
    link_design $top
    read_spef $views/${top}_$corner.spef
} else {
    read_lef $views/$top.lef
    read_liberty $::env(CHECK_LIB)
    read_verilog $::env(CHECK_WRAPPER)
    link_design ${top}_model
}

# CONSTRAINTS
# Both sides take the models' own constraints, and the boundary is timed against the ideal edge at
# the clock port, with no port budget: input setup and hold, and output arrival, late and early.
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
set clock_port [get_ports core_clk]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_name $port] ne "core_clk"} { lappend data_inputs $port }
}
set outputs [all_outputs]
set_input_delay 0 -clock core_clk $data_inputs
set_output_delay 0 -clock core_clk $outputs
set period [get_property [get_clocks core_clk] period]

# CONDITIONS
# Clock slew, data slew at the inputs and load on the outputs, in ns and pF
set conditions {
    {0.05 0.05 0.005}
    {0.10 0.15 0.015}
    {0.20 0.40 0.050}
    {0.30 0.80 0.150}
}

proc value {port property} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack]} { return INF }
    return $slack
}

set channel [open $::env(CHECK_OUT) w]
set index 0
foreach condition $conditions {
    lassign $condition clock_slew data_slew load
    set_input_transition $clock_slew $clock_port
    set_input_transition $data_slew $data_inputs
    set_load $load $outputs
    puts $channel [join [list $index condition $clock_slew $data_slew $load] \t]
    foreach port $data_inputs {
        foreach edge {rise fall} {
            set setup [value $port slack_max_$edge]
            set hold [value $port slack_min_$edge]
            if {$setup ne "INF"} { set setup [expr {$period - $setup}] }
            if {$hold ne "INF"} { set hold [expr {-$hold}] }
            puts $channel [join [list $index [get_name $port] setup_$edge $setup] \t]
            puts $channel [join [list $index [get_name $port] hold_$edge $hold] \t]
        }
    }
    foreach port $outputs {
        foreach edge {rise fall} {
            set late [value $port slack_max_$edge]
            if {$late ne "INF"} { set late [expr {$period - $late}] }
            puts $channel [join [list $index [get_name $port] late_$edge $late] \t]
            puts $channel [join [list $index [get_name $port] early_$edge [value $port slack_min_$edge]] \t]
        }
    }
    incr index
}
close $channel
