source flow/settings.tcl
source flow/backend.tcl
set corner $::env(LEAF_CORNER)
set mode $::env(LEAF_MODE)
set out $::env(LEAF_OUT)
file mkdir $out

# DESIGN
define_corners $corner
read_kit
read_verilog $::env(LEAF_NETLIST)
link_design $::env(LEAF_TOP)
read_spef $::env(LEAF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LEAF_SDC)
set_propagated_clock [all_clocks]
# The check's own test asks for more hold margin than the constraints do.
if {[info exists ::env(LEAF_HOLD_UNCERTAINTY)]} {
    set_clock_uncertainty -hold $::env(LEAF_HOLD_UNCERTAINTY) [all_clocks]
}

# LEAVES THAT GAINED A SINK
# Each spare flop that the ECO took hangs on a leaf of its lane's clock. Every flop on such a
# leaf is timed for hold at its data and scan inputs.
set channel [open $::env(LEAF_SPARES)]
set spares {}
foreach line [split [string trim [read $channel]] "\n"] {
    set name [lindex $line 0]
    if {[string match *_sdff_* $name]} { lappend spares $name }
}
close $channel
if {![llength $spares]} { error "no spare flop in $::env(LEAF_SPARES)" }

set report [open $out/${corner}_${mode}.txt w]
puts $report "$corner corner, $mode mode, [llength $spares] spare flops"
puts $report [format "  %-32s %5s %9s  %s" "leaf" "sinks" "hold (ns)" "worst endpoint"]
set worst 1e9
set leaves {}
foreach spare $spares {
    set clock_pin [get_pins $spare/CLK]
    set leaf [get_nets -of_objects $clock_pin]
    set name [get_full_name $leaf]
    if {[lsearch -exact $leaves $name] >= 0} { continue }
    lappend leaves $name
    set sinks [get_pins -of_objects $leaf -filter "direction == input"]
    set leaf_worst 1e9
    set leaf_end ""
    foreach sink $sinks {
        set cell [get_cells -of_objects $sink]
        foreach input {D SCD} {
            set pin [get_pins -quiet [get_full_name $cell]/$input]
            if {![llength $pin]} { continue }
            set path [find_timing_paths -to $pin -path_delay min -group_path_count 1]
            if {![llength $path]} { continue }
            set slack [get_property $path slack]
            if {$slack < $leaf_worst} {
                set leaf_worst $slack
                set leaf_end [get_full_name $pin]
            }
        }
    }
    if {$leaf_end eq ""} { error "no timed hold path ends on leaf $name" }
    puts $report [format "  %-32s %5d %9.3f  %s" $name [llength $sinks] $leaf_worst $leaf_end]
    set worst [expr {min($worst, $leaf_worst)}]
}
puts $report [format "  worst hold slack %.3f ns on %d leaves" $worst [llength $leaves]]
puts $report "  result [expr {$worst >= 0 ? "pass" : "fail"}]"
close $report
