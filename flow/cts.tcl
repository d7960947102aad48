source flow/settings.tcl
source flow/backend.tcl
set out $::env(STAGE_OUT)
set sdc $::env(STAGE_SDC)

read_corners
read_db $::env(STAGE_IN)
read_timing $sdc
read_corner_wire_values

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LANE CLOCK GATES
# Each lane gate moves to just above the clock pin of its lane's SRAM and is fixed there, since
# the tree builder moves gates too. The SRAM then takes its clock from the gate's output, the
# earliest point of the lane's clock, and the trunk carries the free clock out to the lanes.
# Only the RTL's own lane gates are matched, by their path. The bank gates of synthesis stay
# where placement put them, beside their registers.
set lane_gate {lane\[([0-3])\]\.u_lane\.u_clock_gate\.u_gate$}
set lane_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {![regexp $lane_gate [string map {\\ {}} [$inst getName]] -> lane]} continue
    foreach ram [$block getInsts] {
        if {[[$ram getMaster] getName] eq $delay_ram && [regexp "lane\\W*${lane}\\W" [$ram getName]]} {
            set pin [[$ram findITerm A_CLK] getBBox]
        }
    }
    set x [expr {([$pin xMin] + [$pin xMax] - [[$inst getMaster] getWidth]) / 2}]
    set y [expr {[$pin yMax] + round($ram_halo_y * $dbu)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend lane_gates $inst
}
set delay_rams [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] $delay_ram]]
if {[llength $lane_gates] != $delay_rams} { error "[llength $lane_gates] lane clock gates for $delay_rams delay SRAMs" }
detailed_placement
foreach inst $lane_gates { $inst setPlacementStatus FIRM }

# SRAM CLOCK PINS
# The SRAMs stay off the tree while it is built and are hung on it afterwards, at a point that
# clocks them ahead of the flip-flops. Their inputs need up to 0.94 ns of hold at the slow
# corner, and their outputs take most of the period, so an early clock helps both.
set ram_taps {}
foreach pin [ram_clock_pins] {
    set net [get_nets -of_objects $pin]
    dict set ram_taps [get_full_name $pin] [get_full_name $net]
    disconnect_pin [get_full_name $net] $pin
}

# TREE
# Liberty's fanout limit of 8 binds the leaves too. Sign-off allows 150 ps of slew at the
# clock pins at the typical corner, which a limit of 0.25 ns at the slow corner keeps.
set_max_transition -clock_path 0.25 [all_clocks]
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -root_buf sg13g2_buf_16 -buf_list {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HANG THE SRAMS
# Candidate taps are the nets of the subtree that the SRAM was on, reached through buffers
# alone, so that the SRAM keeps the gating it had. The few whose estimate is nearest the wanted
# lead are tried, through a buffer beside the tap or, where the tap is near, by a plain wire,
# and the one that comes nearest is kept. The lead counts from the mean arrival of every
# flip-flop behind the SRAM's clock, also those behind bank gates, since a lane can have all
# its flip-flops gated.
proc subtree_nets {root {through_gates 0}} {
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
            set cell [get_cells -of_objects $pin]
            set master [get_property $cell ref_name]
            set gate [expr {[string match sg13g2_*gcp_* $master] && [get_property $pin name] eq "CLK"}]
            if {![string match sg13g2_buf_* $master] && !($through_gates && $gate)} continue
            foreach output [get_pins -of_objects $cell -filter "direction == output"] {
                set next [get_full_name [get_nets -of_objects $output]]
                lappend nets $next
                lappend queue $next
            }
        }
    }
    return $nets
}

proc flop_arrivals {net} {
    set times {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} continue
        if {[string match sg13g2_*gcp_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend times [get_property $pin arrival_max_rise]
    }
    return $times
}

proc driver_of {net} {
    get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"
}

proc location_of {pin} {
    set box [[[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]] getBBox]
    list [expr {[$box xMin] / $::dbu}] [expr {[$box yMin] / $::dbu}]
}

# Returns the buffer that it puts in, if any.
proc hang {ram_pin net buffered name} {
    connect_pin $net $ram_pin
    if {!$buffered} { return {} }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $ram_pin -location [location_of [driver_of $net]] \
        -buffer_name $name -net_name $name
}

proc unhang {ram_pin buffer} {
    if {[llength $buffer]} { remove_buffers [list $buffer] }
    disconnect_pin [get_full_name [get_nets -of_objects $ram_pin]] $ram_pin
}

set ram_clock_lead 0.75    ;# ns ahead of the mean flip-flop arrival
set ram_stub_delay 0.2     ;# ns, estimate from the tap's driver to the SRAM pin
set ram_tap_tries 4
set near_tap 100.0         ;# um, within which a plain wire is tried too
set ram_count 0
dict for {pin root} $ram_taps {
    set nets [subtree_nets $root]
    set leaf_times {}
    foreach net [subtree_nets $root 1] { lappend leaf_times {*}[flop_arrivals $net] }
    if {![llength $leaf_times]} { error "no flip-flop behind $pin" }
    set target [expr {[tcl::mathop::+ {*}$leaf_times] / [llength $leaf_times] - $ram_clock_lead}]
    set ram_pin [get_pins $pin]
    lassign [location_of $ram_pin] ram_x ram_y

    set ranked {}
    foreach net $nets {
        set driver [driver_of $net]
        if {[llength $driver] != 1} continue
        set guess [expr {[get_property $driver arrival_max_rise] + $ram_stub_delay}]
        lappend ranked [list [expr {abs($guess - $target)}] $net]
    }
    set best {}
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$ram_tap_tries - 1}]] {
        set net [lindex $candidate 1]
        lassign [location_of [driver_of $net]] x y
        set ways [expr {abs($x - $ram_x) + abs($y - $ram_y) < $near_tap ? {0 1} : {1}}]
        foreach buffered $ways {
            set buffer [hang $ram_pin $net $buffered ram_clock_$ram_count]
            estimate_parasitics -placement
            set error [expr {abs([get_property $ram_pin arrival_max_rise] - $target)}]
            if {![llength $best] || $error < [lindex $best 0]} { set best [list $error $net $buffered] }
            unhang $ram_pin $buffer
        }
    }
    lassign $best error net buffered
    hang $ram_pin $net $buffered ram_clock_$ram_count
    puts [format "SRAM clock: %s from %s%s, %.3f ns off a %.2f ns lead" $pin $net \
        [expr {$buffered ? " through a buffer" : ""}] $error $ram_clock_lead]
    incr ram_count
}
detailed_placement

# TIMING BEHIND THE TREE
# With clock_tree_built set, budgets count from the mean flip-flop arrival, so the SDC is reread.
set ::clock_tree_built 1
read_timing $sdc
read_corner_wire_values
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_stage $out
report_cts -out_file $out/reports/cts.txt

write_db $out/cts.odb
write_def $out/cts.def
