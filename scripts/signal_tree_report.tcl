source flow/settings.tcl
source flow/backend.tcl
set corner $::env(TREE_CORNER)
set mode $::env(TREE_MODE)
set out $::env(TREE_OUT)
file mkdir $out

# DESIGN
# The final netlist and its extraction at this corner, with that corner's libraries alone
define_corners $corner
read_kit
read_verilog $::env(TREE_NETLIST)
link_design $::env(TREE_TOP)
read_spef $::env(TREE_SPEF)
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# NETLIST WALK
proc pin_cell {pin} { get_property [get_cells -of_objects $pin] ref_name }
proc is_repeater {pin} { regexp {^sg13g2_(buf|inv)_} [pin_cell $pin] }

proc net_driver {net} {
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { return $pin }
    }
    return ""
}

proc cell_pin {pin name} {
    get_pins -of_objects [get_cells -of_objects $pin] -filter "lib_pin_name == $name"
}

# Back from a load through buffers and inverters to the net that the first other cell drives
proc source_net {pin} {
    set net [get_nets -of_objects $pin]
    while {[set driver [net_driver $net]] ne "" && [is_repeater $driver]} {
        set net [get_nets -of_objects [cell_pin $driver A]]
    }
    return $net
}

# Every load behind the net, with the number of buffers and inverters on the way
proc tree_loads {net {depth 0}} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] ne "input"} continue
        if {[is_repeater $pin]} {
            set output [lindex [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] 0]
            lappend loads {*}[tree_loads [get_nets -of_objects $output] [expr {$depth + 1}]]
        } else {
            lappend loads [list $pin $depth]
        }
    }
    return $loads
}

proc pin_arrival {pin edge} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    if {[regexp "\\(\[^)\]*\\) $edge (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return ""
}

proc worst_slack {pins delay} {
    set paths [find_timing_paths -to $pins -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
    if {![llength $paths]} { return "" }
    get_property [lindex $paths 0] slack
}

proc range_of {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [lindex $sorted end]
}

# TREES
# The reset starts behind its synchronizer, and scan_en at its port. Only the flip-flops'
# clear pins and the scan enable pins of flip-flops and clock gates are counted.
set flop_clear [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*dfrbp*"] -filter "lib_pin_name == RESET_B"]
set reset_sources {}
foreach pin $flop_clear {
    if {[string match {*u_rst_sync.*} [get_full_name $pin]]} continue
    dict incr reset_sources [get_full_name [source_net $pin]]
}
set reset_net [get_nets [lindex [lsort -stride 2 -index 1 -integer -decreasing $reset_sources] 0]]
set enable_net [get_nets -of_objects [get_ports scan_en]]

set channel [open $out/${corner}_$mode.txt w]
set failures {}
foreach {tree net pin_name} [list reset $reset_net RESET_B scan_en $enable_net SCE] {
    set loads {}
    foreach load [tree_loads $net] {
        if {[get_property [lindex $load 0] lib_pin_name] eq $pin_name} { lappend loads $load }
    }
    lassign [range_of [lmap load $loads { lindex $load 1 }]] shallow deep
    set pins [lmap load $loads { lindex $load 0 }]

    # scan_en is held by case analysis in both modes, so its spread is taken from its port.
    if {$tree eq "scan_en"} {
        unset_case_analysis [get_ports scan_en]
        set_input_delay 0 -clock core_clk [get_ports scan_en]
    }
    set arrivals {}
    foreach pin $pins {
        set arrival [pin_arrival $pin r]
        if {$arrival eq ""} { lappend failures "$tree: no rising arrival at [get_full_name $pin]"; continue }
        lappend arrivals {*}$arrival
    }
    lassign [range_of $arrivals] first last
    set line [format "%-5s %-5s %-8s %5d pins  depth %2d to %2d  arrival %6.3f to %6.3f ns  spread %.3f ns" \
        $corner $mode $tree [llength $pins] $shallow $deep $first $last [expr {$last - $first}]]
    if {$tree eq "reset"} {
        set recovery [worst_slack $pins max]
        set removal [worst_slack $pins min]
        if {$recovery eq "" || $removal eq ""} {
            lappend failures "reset: no recovery or removal check"
        } else {
            append line [format "  recovery %.3f ns  removal %.3f ns" $recovery $removal]
            if {$recovery < 0 || $removal < 0} { lappend failures "reset: negative slack" }
        }
    }
    puts $channel $line
}
if {[llength $failures]} { puts $channel "$corner $mode result fail: [join [lrange $failures 0 9] {; }]" }
close $channel
puts [read_file $out/${corner}_$mode.txt]
