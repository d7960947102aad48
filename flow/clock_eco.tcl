source flow/settings.tcl
source flow/backend.tcl
set out $::env(STAGE_OUT)
file mkdir $out/reports

read_corners
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_timing $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed layout as the views do it, with the vias' resistance of the
# technology LEF, so that the port clocks are judged as sign-off will time them. The tree stage
# could only estimate the new clock wires, and took the long ones 0.2 to 0.3 ns slow.
extract_as_signoff
write_spef $out/extracted.spef
read_corner_spef $out/extracted.spef

# PORT CLOCK BUFFERS
# Each group of early port flops hangs on a buffer of its own. Its size is the largest that keeps
# the group after the latest flop less the skew limit and leaves its outputs a hold margin at the
# fast corner, by the outputs' own hold checks. The stages read the outputs' hold with 0.08 ns of
# allowance (constraints/stap_tree.sdc), which the margin here takes back. The smallest sizes
# drive the long wire slowly, so the clock slew at the flops is held too: sign-off's 150 ps at
# typical is about 0.18 ns at slow on these wires.
proc corner_arrivals {corner} {
    set times [dict values [rise_arrivals [flop_clock_pins] $corner]]
    lmap time $times { if {abs($time) > 1e6} continue; set time }
}

# Earliest and latest slow arrival of the group, the worst hold slack at the fast corner on the
# ports that its flops drive, and the largest clock slew at its flops
proc group_arrivals {buffer} {
    set output [get_pins -of_objects [get_cells $buffer] -filter "direction == output"]
    set loads [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    set slow [dict values [rise_arrivals $loads slow]]
    set flops [get_cells -of_objects $loads]
    set hold 1.0
    foreach path [find_timing_paths -path_delay min -scenes fast -from $flops -to [all_outputs] \
            -group_path_count 64 -endpoint_path_count 1] {
        set hold [expr {min($hold, [get_property $path slack])}]
    }
    set slew [tcl::mathfunc::max {*}[lmap pin $loads { get_property $pin slew_max }]]
    list [tcl::mathfunc::min {*}$slow] [tcl::mathfunc::max {*}$slow] $hold $slew
}

# A buffer's size also sets the load on its tap, and so the arrival of the tap's other flops, so
# the floors are measured again after each round.
set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2 sg13g2_buf_1}
set buffers [lmap inst [$block getInsts] { if {![string match port_clock_* [$inst getName]]} continue; set inst }]
set originals [dict create]
foreach inst $buffers { dict set originals [$inst getName] [[$inst getMaster] getName] }
for {set round 1} {$round <= 3} {incr round} {
    set slow_times [corner_arrivals slow]
    set slow_mean [expr {[tcl::mathop::+ {*}$slow_times] / [llength $slow_times]}]
    set slow_floor [expr {[tcl::mathfunc::max {*}$slow_times] - $eco_skew_limit}]
    puts [format "Clock ECO round %d: slow mean %.3f, latest %.3f, floor %.3f ns" \
        $round $slow_mean [tcl::mathfunc::max {*}$slow_times] $slow_floor]
    set moves 0
    foreach inst $buffers {
        set name [$inst getName]
        set current [[$inst getMaster] getName]
        $inst setDoNotTouch 0
        # Where no size meets all three, the largest that keeps the hold and the slew stands.
        set chosen {}
        set fallback {}
        foreach size $sizes {
            replace_cell [get_cells $name] $size
            lassign [group_arrivals $name] slow_min slow_max hold slew
            if {$hold < $eco_hold_margin || $slew > $eco_clock_slew} continue
            if {![llength $fallback]} { set fallback $size }
            if {$slow_min >= $slow_floor} { set chosen $size; break }
        }
        if {![llength $chosen]} { set chosen [expr {[llength $fallback] ? $fallback : $current}] }
        replace_cell [get_cells $name] $chosen
        $inst setDoNotTouch 1
        if {$chosen ne $current} { incr moves }
    }
    puts "Clock ECO round $round: $moves buffers resized"
    if {!$moves} break
}

set changed {}
set report [open $out/reports/port_clocks.txt w]
puts $report [format "%-24s %-14s %-14s %8s %8s %8s %8s" buffer before after slow_min slow_max hold_fast slew]
foreach inst $buffers {
    set name [$inst getName]
    lassign [group_arrivals $name] slow_min slow_max hold slew
    set before [dict get $originals $name]
    set after [[$inst getMaster] getName]
    puts $report [format "%-24s %-14s %-14s %8.3f %8.3f %8.3f %8.3f" $name $before $after $slow_min $slow_max $hold $slew]
    if {$after ne $before} { lappend changed $inst }
}
close $report
puts "Clock ECO: [llength $changed] port clock buffers resized"

# ROUTING OF THE CHANGED BUFFERS
# A smaller cell moves its pins, so the nets on both sides are routed again. Every other cell
# stays where it is.
if {[llength $changed]} {
    set statuses [dict create]
    foreach inst [$block getInsts] {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {$inst ni $changed && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $statuses [$inst getName]]} { $inst setPlacementStatus [dict get $statuses [$inst getName]] }
    }

    set_routing_layers -signal $signal_layer_min-$signal_layer_max
    foreach layer [array names layer_adjustment] {
        set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
    }
    global_route -start_incremental
    foreach inst $changed {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental -congestion_report_file $out/reports/congestion.rpt
    set_thread_count $::env(STAGE_ROUTE_THREADS)
    detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer $signal_layer_min \
        -top_routing_layer $signal_layer_max -verbose 1
}

write_db $out/route.odb
write_def $out/route.def
