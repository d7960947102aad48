source flow/settings.tcl
source flow/backend.tcl
set out $::env(STAGE_OUT)
file mkdir $out/reports

# CORNERS
# The port budgets count from the register whose clock stays nearest the mean at every corner
# (at_mean_arrival in the constraints). Sign-off picks it over the slow, typical and fast
# corners, so this stage loads all three, to pick it alike.
set ::corners {slow typ fast}
read_corners
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PARASITICS
# Extracted from the routed layout as the views do it, with the vias' resistance of the
# technology LEF, so that the port clocks are judged as sign-off will time them. The constraints
# are read after the wires, so that the reference register is picked on them.
proc read_extracted {out} {
    extract_as_signoff
    write_spef $out/extracted.spef
    read_corner_spef $out/extracted.spef
    read_spef -corner typ $out/extracted.spef
    # Sign-off's own constraints, without the tree stage's pair budgets: the pair's limits on the
    # outputs are counted below from the macro's clock pin, and hold is read by sign-off's rule.
    read_sdc $::env(STAGE_SDC)
    set_propagated_clock [all_clocks]
    # Sign-off times an output's hold against the reference register's early clock arrival at the
    # fast corner. The timer here takes its late arrival, 0.06 ns later (run r22's out_q[3]: -0.063
    # here, -0.003 by sign-off), so the outputs' hold is counted from the arrivals.
    set ::reference [lindex [at_mean_arrival core_clk] end]
    set ::reference_early [port_arrival $::reference fast early]
    # and its setup against the late arrival at the slow corner (run r22's epoch_out[17]).
    set ::reference_late [port_arrival $::reference slow late]
    # The specified driver's delay to the first clock buffer, which the pair's trunk replaces
    set root [lindex [get_pins -of_objects [get_nets -of_objects [get_ports core_clk]] -filter "direction == input"] 0]
    set ::clock_drive [port_arrival $root slow late]
}

# PORT CLOCK GROUPS
# Each group of early port flops hangs on a port_clock buffer of its own, which the tree stage
# put at its tap, so that the buffer drives the long wire to the flops at the pins. A group may
# have a repeater on that wire.
proc group_clock_pins {buffer} {
    set pins {}
    set cells [list $buffer]
    while {[llength $cells]} {
        set cell [lindex $cells 0]
        set cells [lrange $cells 1 end]
        set output [get_pins -of_objects [get_cells $cell] -filter "direction == output"]
        foreach pin [get_pins -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
            set load [get_cells -of_objects $pin]
            if {[string match sg13g2_buf_* [get_property $load ref_name]]} {
                lappend cells [get_full_name $load]
            } else {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# Latest (late) or earliest (early) arrival at a pin at a corner, over both edges of the data
# that the clock's rising edge launches
proc port_arrival {pin corner which} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
    set times {}
    foreach line [split $text \n] {
        if {![string match "(core_clk ^)*" [string trim $line]]} continue
        foreach {pair early late} [regexp -all -inline {(-?[0-9]+\.[0-9]+):(-?[0-9]+\.[0-9]+)} $line] {
            set value [expr {$which eq "early" ? $early : $late}]
            if {abs($value) < 1e6} { lappend times $value }
        }
    }
    if {![llength $times]} { error "no arrival at [get_full_name $pin] at the $corner corner" }
    expr {$which eq "early" ? [tcl::mathfunc::min {*}$times] : [tcl::mathfunc::max {*}$times]}
}

proc by_port {table port} {
    dict for {pattern value} $table {
        if {[string match $pattern $port]} { return $value }
    }
    error "no entry for $port"
}

# Hold at an output, by sign-off's rule: its early arrival at the fast corner after the reference
# register's early clock, less the constraints' hold uncertainty
proc output_hold {port} {
    expr {[port_arrival $port fast early] - $::reference_early - $::eco_hold_uncertainty}
}

# Room at an output: under the pair's limit, and under the macro's own budget, as sign-off
# counts it from the reference register
proc output_room {port} {
    set arrival [port_arrival $port slow late]
    set name [get_full_name $port]
    set pair [expr {[by_port $::eco_output_limit $name] + $::clock_drive - $arrival}]
    set alone [expr {$::clock_period - $::setup_uncertainty - [by_port $::output_budget $name] + $::reference_late - $arrival}]
    expr {min($pair, $alone)}
}

# For a group: earliest slow arrival at its flops, largest clock slew at them (slow), worst hold
# of the outputs that they drive (fast, by the stage's constraints), worst hold into the flops
# themselves (fast), and the least room under the pair's output limit (slow).
proc group_state {buffer} {
    set pins [group_clock_pins $buffer]
    set slow [dict values [rise_arrivals $pins slow]]
    set flops [get_cells -of_objects $pins]
    set slew [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
    set hold_out 1.0
    set room 1.0
    foreach path [find_timing_paths -path_delay min -scenes fast -from $flops -to [all_outputs] \
            -group_path_count 64 -endpoint_path_count 1] {
        set port [get_ports [get_full_name [get_property $path endpoint]]]
        set hold_out [expr {min($hold_out, [output_hold $port])}]
        set room [expr {min($room, [output_room $port])}]
    }
    set hold_in 1.0
    foreach path [find_timing_paths -path_delay min -scenes fast -to $flops -group_path_count 64 -endpoint_path_count 1] {
        set hold_in [expr {min($hold_in, [get_property $path slack])}]
    }
    list [tcl::mathfunc::min {*}$slow] $slew $hold_out $hold_in $room
}

proc flop_slow_times {} {
    lmap time [dict values [rise_arrivals [flop_clock_pins] slow]] { if {abs($time) > 1e6} continue; set time }
}

proc cell_centre {name} {
    set box [[$::block findInst $name] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc centroid {pins} {
    set xs {}
    set ys {}
    foreach pin $pins {
        lassign [cell_centre [get_full_name [get_cells -of_objects $pin]]] x y
        lappend xs $x
        lappend ys $y
    }
    list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

# SCORE
# What a group still misses, in ns at the slow corner: the outputs' hold counts 2.2 times (the
# ratio of the two corners' cell delays) and the skew floor once. The room under the output
# limits is not traded: a change may not take it under the margin, or lower it where it is
# under already, since a path that fails there fails at the pair (run r23 traded it for the
# floor and left the pair's outputs 0.016 ns short).
proc miss {slow_min hold_out room floor} {
    expr {2.2 * max(0.0, $::eco_hold_margin - $hold_out) + max(0.0, $floor - $slow_min)}
}
proc room_kept {before after} {
    expr {$after >= min($before, $::eco_setup_margin)}
}

# ROUNDS
# Each round reads the routed layout, and gives each group at most one change:
# - a repeater half way along the wire, where the clock slew at its flops is over the limit;
# - else the size of its port_clock buffer, or a delay buffer ahead of it, whichever misses
#   least. Sizes are tried and measured; a delay buffer is judged by what it adds about
#   (eco_delay_cells in the settings), since its new net has no wires until it is routed, and
#   the next round measures it. A smaller size must keep the clock slew at the flops, and
#   no change may leave the hold into the flops under its margin.
# The new and resized cells are placed beside their nets, the rest stay, and the touched nets
# are routed again.
set buffers [lsort -dictionary [lmap inst [$block getInsts] {
    if {![regexp {^port_clock_[0-9]+$} [$inst getName]]} continue
    $inst getName
}]]
set sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set output_sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set repeaters [dict create]
set delays [dict create]
set report [open $out/reports/port_clocks.txt w]
puts $report [format "%-5s %-20s %-13s %8s %8s %8s %8s %8s  %s" round buffer size slow_min slew hold_out hold_in room change]
for {set round 1} {$round <= $eco_rounds} {incr round} {
    read_extracted $out
    set slow_times [flop_slow_times]
    set floor [expr {[tcl::mathfunc::max {*}$slow_times] - $eco_skew_limit}]
    puts [format "Clock ECO round %d: slow latest %.3f, floor %.3f ns, reference %s at %.3f ns early (fast) and %.3f late (slow), clock driver %.3f ns" \
        $round [tcl::mathfunc::max {*}$slow_times] $floor [get_full_name $::reference] $::reference_early $::reference_late $::clock_drive]
    set new {}

    foreach buffer $buffers {
        set inst [$block findInst $buffer]
        set current [[$inst getMaster] getName]
        lassign [group_state $buffer] slow_min slew hold_out hold_in room
        set change -
        set cell {}
        if {$slew > $eco_clock_slew && ![dict exists $repeaters $buffer]} {
            set pins [group_clock_pins $buffer]
            lassign [cell_centre $buffer] bx by
            lassign [centroid $pins] fx fy
            set name port_repeat_[llength $new]_$round
            $inst setDoNotTouch 0
            set cell [insert_buffer -buffer_cell $eco_repeater -load_pins $pins \
                -location [list [expr {($bx + $fx) / 2}] [expr {($by + $fy) / 2}]] -buffer_name $name -net_name $name]
            $inst setDoNotTouch 1
            dict set repeaters $buffer 1
            set change "repeater [get_full_name $cell]"
        } else {
            set best [list [miss $slow_min $hold_out $room $floor] keep {}]
            if {[lindex $best 0] > 0.0} {
                $inst setDoNotTouch 0
                foreach size [lrange $sizes [expr {[lsearch $sizes $current] + 1}] end] {
                    replace_cell [get_cells $buffer] $size
                    lassign [group_state $buffer] s_min s_slew s_hold s_in s_room
                    if {$s_slew > $eco_clock_slew || $s_in < $eco_capture_hold || ![room_kept $room $s_room]} continue
                    set score [miss $s_min $s_hold $s_room $floor]
                    if {$score < [lindex $best 0] - 0.005} { set best [list $score size $size] }
                }
                replace_cell [get_cells $buffer] $current
                foreach {delay_cell delay_slow delay_fast} $eco_delay_cells {
                    set score [miss [expr {$slow_min + $delay_slow}] [expr {$hold_out + $delay_fast}] \
                        [expr {$room - $delay_slow}] $floor]
                    if {$hold_in - $delay_fast >= $eco_capture_hold && [room_kept $room [expr {$room - $delay_slow}]]
                        && $score < [lindex $best 0] - 0.005} {
                        set best [list $score delay $delay_cell]
                    }
                }
                lassign $best score action master
                if {$action eq "size"} {
                    replace_cell [get_cells $buffer] $master
                    set cell [get_cells $buffer]
                    set change "size $master"
                } elseif {$action eq "delay"} {
                    set name port_delay_[llength $new]_$round
                    set cell [insert_buffer -buffer_cell $master -load_pins [get_pins $buffer/A] \
                        -location [cell_centre $buffer] -buffer_name $name -net_name $name]
                    dict incr delays $buffer
                    set change "delay $master [get_full_name $cell]"
                }
                $inst setDoNotTouch 1
            }
        }
        puts $report [format "%-5d %-20s %-13s %8.3f %8.3f %8.3f %8.3f %8.3f  %s" $round $buffer $current $slow_min $slew $hold_out $hold_in $room $change]
        if {$change ne "-"} {
            set_dont_touch $cell
            set changed [$block findInst [get_full_name $cell]]
            [[$changed findITerm X] getNet] setSigType CLOCK
            lappend new $changed
        }
    }

    # Output buffers: where an output's hold is still under the margin, its port buffer takes the
    # next size down while the output keeps its room; about 0.02 ns at the slow corner and
    # 0.01 ns at the fast one, finer than any clock step.
    foreach buffer $buffers {
        set flops [get_cells -of_objects [group_clock_pins $buffer]]
        foreach path [find_timing_paths -path_delay min -scenes fast -from $flops -to [all_outputs] \
                -group_path_count 64 -endpoint_path_count 1] {
            set port [get_ports [get_full_name [get_property $path endpoint]]]
            set hold [output_hold $port]
            if {$hold >= $eco_hold_margin} continue
            set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"]]
            set master [get_property $driver ref_name]
            set at [lsearch $output_sizes $master]
            if {$at <= 0} continue
            set smaller [lindex $output_sizes [expr {$at - 1}]]
            replace_cell $driver $smaller
            set after [output_hold $port]
            set room [output_room $port]
            if {$room < $eco_setup_margin || $after <= $hold} {
                replace_cell $driver $master
                continue
            }
            puts $report [format "%-5d %-20s %-13s %8s %8s %8.3f %8s %8.3f  output buffer %s, hold %.3f" $round \
                [get_full_name $port] $master - - $hold - $room $smaller $after]
            lappend new [$block findInst [get_full_name $driver]]
        }
    }
    set new [lsort -unique $new]
    flush $report
    puts "Clock ECO round $round: [llength $new] cells added or resized"
    if {![llength $new]} break

    # Only the new cells move into legal places.
    set statuses [dict create]
    foreach inst [$block getInsts] {
        dict set statuses [$inst getName] [$inst getPlacementStatus]
        if {$inst ni $new && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus LOCKED }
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
    foreach inst $new {
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    global_route -end_incremental -congestion_report_file $out/reports/congestion_$round.rpt
    set_thread_count $::env(STAGE_ROUTE_THREADS)
    detailed_route -output_drc $out/reports/route_drc_$round.rpt -bottom_routing_layer $signal_layer_min \
        -top_routing_layer $signal_layer_max -verbose 1
}

# The state that the last round left
if {$round > $eco_rounds} {
    read_extracted $out
    foreach buffer $buffers {
        lassign [group_state $buffer] slow_min slew hold_out hold_in room
        puts $report [format "%-5s %-20s %-13s %8.3f %8.3f %8.3f %8.3f %8.3f  %s" end $buffer [[[$block findInst $buffer] getMaster] getName] $slow_min $slew $hold_out $hold_in $room -]
    }
}
close $report
puts "Clock ECO: [dict size $repeaters] repeaters, [tcl::mathop::+ 0 {*}[dict values $delays]] delay buffers on [dict size $delays] groups"
set sized 0
foreach buffer $buffers { if {[[[$block findInst $buffer] getMaster] getName] ne "sg13g2_buf_16"} { incr sized } }
puts "Clock ECO: $sized port clock buffers smaller than the tree stage's"

write_db $out/route.odb
write_def $out/route.def
