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
# Each lane gate moves to the centroid of the cells that it clocks and is fixed there, since the
# tree builder moves gates too. Beside its delay-line SRAM at the south edge, the trunk ran south
# first and the lane's subtree climbed back over the rows, three levels deeper (run r19). The
# SRAM still hangs on the lane's subtree below. Only the RTL's own lane gates are matched, by
# their path. The bank gates of synthesis stay where placement put them, beside their registers.
set lane_gate {lane\[([0-3])\]\.u_lane\.u_clock_gate\.u_gate$}
set lane_gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    if {![regexp $lane_gate [string map {\\ {}} [$inst getName]] -> lane]} continue
    set xs {}
    set ys {}
    foreach pin [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$pin isOutputSignal]} continue
        lassign [[$pin getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $inst setPlacementStatus PLACED
    lappend lane_gates $inst
}
set delay_rams [llength [lsearch -all [lmap inst [$block getInsts] { [$inst getMaster] getName }] $delay_ram]]
if {[llength $lane_gates] != $delay_rams} { error "[llength $lane_gates] lane clock gates for $delay_rams delay SRAMs" }
detailed_placement
foreach inst $lane_gates { $inst setPlacementStatus FIRM }

# BANK GATES
# The tree builder may move a bank gate, so its distance from the flip-flops it clocks (the
# centre of their origins, through buffers) is logged before and after the tree.
proc bank_gate_distances {} {
    set distances {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match sg13g2_*gcp_* [[$inst getMaster] getName]]} continue
        if {[regexp $::rtl_gate [string map {\\ {}} [$inst getName]]]} continue
        set nets [list [[$inst findITerm GCLK] getNet]]
        if {$nets eq "NULL"} continue
        set xs {}
        set ys {}
        while {[llength $nets]} {
            set nets [lassign $nets net]
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set load [$pin getInst]
                if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                    lappend nets [[$load findITerm X] getNet]
                } elseif {[[$pin getMTerm] getName] eq "CLK"} {
                    lassign [$load getLocation] x y
                    lappend xs $x
                    lappend ys $y
                }
            }
        }
        if {![llength $xs]} continue
        lassign [$inst getLocation] x y
        lappend distances [expr {(abs($x - [tcl::mathop::+ {*}$xs] / double([llength $xs])) + \
            abs($y - [tcl::mathop::+ {*}$ys] / double([llength $ys]))) / $::dbu}]
    }
    return $distances
}

proc log_bank_gates {when} {
    set distances [bank_gate_distances]
    set far [llength [lmap distance $distances { if {$distance <= 100} continue; set distance }]]
    lassign [spread $distances] nearest mean farthest
    puts [format "Bank gates %s: %d, %.0f um from their flip-flops on average, %.0f um at most, %d over 100 um" \
        $when [llength $distances] $mean $farthest $far]
}

log_bank_gates "as placed"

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

# EARLY PORT REGISTERS
# The pair's outputs leave its clock port after the trunk, the macro's insertion and the path
# from register to pin, so the flops that drive out_*, scan_out, cfg_out_* and epoch_out* are
# clocked ahead of the mean by port_clock_early, within sign-off's 0.5 ns for port registers.
# A leaf's port flops move to a buffer of their own on an earlier net of the same gating. The
# buffer stands at the tap's driver, so the tap carries a short stub and the buffer the wire.
set port_clock_early 0.34   ;# ns at the slow corner, by the estimate
set port_patterns {out_* scan_out* cfg_out_* epoch_out*}
set port_tap_tries 10

proc port_flop {port} {
    set net [get_nets -quiet -of_objects $port]
    for {set step 0} {$step < 8 && [llength $net]} {incr step} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {[llength $driver] != 1} { return {} }
        set cell [get_cells -of_objects $driver]
        if {[get_property $driver name] eq "Q" && [string match sg13g2_*df* [get_property $cell ref_name]]} { return $cell }
        if {![regexp {^sg13g2_(buf|inv)_} [get_property $cell ref_name]]} { return {} }
        set net [get_nets -quiet -of_objects [get_pins [get_full_name $cell]/A]]
    }
    return {}
}

# The net at the top of a clock net's buffers: a gate's output or the clock port's net
proc domain_root {net} {
    while 1 {
        set driver [driver_of $net]
        if {![llength $driver]} { return $net }
        set cell [get_cells -of_objects $driver]
        if {![string match sg13g2_buf_* [get_property $cell ref_name]]} { return $net }
        set net [get_full_name [get_nets -of_objects [get_pins [get_full_name $cell]/A]]]
    }
}

proc flop_arrivals_all {} {
    set times {}
    foreach pin [flop_clock_pins] {
        set time [get_property $pin arrival_max_rise]
        if {[string is double -strict $time] && abs($time) < 1e6} { lappend times $time }
    }
    return $times
}

proc flop_clock_names {net} {
    set names {}
    foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
        if {![get_property $pin is_register_clock]} continue
        if {[string match sg13g2_*gcp_* [get_property [get_cells -of_objects $pin] ref_name]]} continue
        lappend names [get_full_name $pin]
    }
    return $names
}

set port_flops [dict create]
foreach pattern $port_patterns {
    foreach port [get_ports -quiet $pattern] {
        set flop [port_flop $port]
        if {[llength $flop]} { dict set port_flops [get_full_name $flop] 1 }
    }
}
set mean_arrival [expr {[tcl::mathop::+ {*}[set times [flop_arrivals_all]]] / [llength $times]}]
# At the fast corner an output must still change after the mean plus the hold uncertainty, with
# only the flop's clock to output and the port buffer behind it, about 0.19 ns there, so a port
# flop may lead the fast mean by 0.12 ns at most, which the clock ECO holds; the taps here allow
# the same by the estimate. The taps are weighed at both corners, since a
# tap whose lead is mostly wire keeps it at the fast corner, and one whose lead is cells does not.
set fast_times [dict values [rise_arrivals [flop_clock_pins] fast]]
set fast_times [lmap time $fast_times { if {abs($time) > 1e6} continue; set time }]
proc fast_arrival {pin} {
    set times [dict values [rise_arrivals [get_pins $pin] fast]]
    if {![llength $times]} { error "no rising arrival at the fast corner on $pin" }
    lindex $times 0
}
set fast_floor [expr {[tcl::mathop::+ {*}$fast_times] / [llength $fast_times] - 0.12}]
set port_target [expr {$mean_arrival - $port_clock_early}]
# No port flop may come earlier than the latest flop less the skew limit. The estimate takes the
# long new clock wires up to 0.3 ns slower than they route, so the taps aim early, and the
# routed layout's clock ECO sizes down the buffers of groups that land too early.
set port_floor [expr {[tcl::mathfunc::max {*}$times] - 0.52}]

# Groups to move, as {pins probe}. The port flops of each free or lane-gated leaf move together
# onto a buffer of their own. Port flops behind a bank gate of synthesis get copies of that gate,
# four flops to a copy, with the same enable and test inputs, so that the copy can be clocked
# early without the rest of the bank.
set groups [dict create]
set banks [dict create]
dict for {flop one} $port_flops {
    set clock [get_pins $flop/CLK]
    set leaf [get_full_name [get_nets -of_objects $clock]]
    set root [domain_root $leaf]
    set gate [get_cells -quiet -of_objects [driver_of $root]]
    if {[llength $gate] && [get_property $gate ref_name] eq "sg13g2_slgcp_1" && ![regexp $::rtl_gate [get_full_name $gate]]} {
        dict lappend banks [get_full_name $gate] $flop
    } else {
        dict lappend groups $leaf $flop
    }
}
dict for {leaf flops} $groups {
    dict set groups $leaf [list [lmap flop $flops { string cat $flop /CLK }] [lindex $flops 0]]
}

set gate_copies 0
dict for {gate flops} $banks {
    set original [$block findInst $gate]
    set sorted [lmap entry [lsort -integer -index 1 [lmap flop $flops { list $flop [lindex [[$block findInst $flop] getLocation] 0] }]] { lindex $entry 0 }]
    for {set first 0} {$first < [llength $sorted]} {incr first 4} {
        set chunk [lrange $sorted $first [expr {$first + 3}]]
        set name port_gate_$gate_copies
        set copy [odb::dbInst_create $block [$original getMaster] $name]
        foreach term {CLK GATE SCE} {
            set net [[$original findITerm $term] getNet]
            if {$net eq "NULL"} continue
            # The scan enable tree is dont_touch, which refuses new pins too.
            set held [$net isDoNotTouch]
            $net setDoNotTouch 0
            [$copy findITerm $term] connect $net
            $net setDoNotTouch $held
        }
        set output [odb::dbNet_create $block $name]
        [$copy findITerm GCLK] connect $output
        set xs {}
        set ys {}
        foreach flop $chunk {
            set pin [[$block findInst $flop] findITerm CLK]
            $pin disconnect
            $pin connect $output
            lassign [[$block findInst $flop] getLocation] x y
            lappend xs $x
            lappend ys $y
        }
        $copy setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        $copy setPlacementStatus PLACED
        dict set groups $name/CLK [list [list $name/CLK] [lindex $chunk 0]]
        incr gate_copies
    }
}
global_connect
detailed_placement
estimate_parasitics -placement
puts "Port clock: [dict size $port_flops] port flops, $gate_copies copies of bank gates"

set port_count 0
dict for {key group} $groups {
    lassign $group pin_names probe
    set pins [get_pins $pin_names]
    set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    set root [domain_root $net]
    set before [get_property [get_pins $probe/CLK] arrival_max_rise]
    set before_fast [fast_arrival $probe/CLK]
    set gate_delay 0.0
    if {[lindex $pin_names 0] ne "$probe/CLK"} {
        set gate_delay [expr {$before - [get_property [lindex $pins 0] arrival_max_rise]}]
    }
    set ranked {}
    foreach candidate [subtree_nets $root] {
        if {$candidate eq $net || [regexp {^(ram|port)_clock_} $candidate]} continue
        if {[llength [get_pins -of_objects [get_nets $candidate] -filter "direction == input"]] >= 8} continue

        set driver [driver_of $candidate]
        if {[llength $driver] != 1} continue
        set guess [expr {[get_property $driver arrival_max_rise] + $ram_stub_delay + $gate_delay}]
        lappend ranked [list [expr {abs($guess - $port_target)}] $candidate]
    }
    foreach pin $pins { disconnect_pin $net $pin }
    set best [list [expr {abs($before - $port_target) + ($before < $port_floor ? 10.0 : 0.0) + ($before_fast < $fast_floor ? 10.0 : 0.0)}] $net 0 0]
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$port_tap_tries - 1}]] {
        set candidate [lindex $candidate 1]
        foreach pin $pins { connect_pin $candidate $pin }
        set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins \
            -location [location_of [driver_of $candidate]] -buffer_name port_clock_$port_count -net_name port_clock_$port_count]
        estimate_parasitics -placement
        set arrival [get_property [get_pins $probe/CLK] arrival_max_rise]
        set fast [fast_arrival $probe/CLK]
        set error [expr {abs($arrival - $port_target) + ($arrival < $port_floor ? 10.0 : 0.0) + ($fast < $fast_floor ? 10.0 : 0.0)}]
        if {$error < [lindex $best 0]} { set best [list $error $candidate 1 $port_count] }
        if {![llength $buffer]} { error "no buffer put in for $key" }
        remove_buffers [list $buffer]
        foreach pin $pins { disconnect_pin $candidate $pin }
        incr port_count
    }
    lassign $best error chosen buffered number
    foreach pin $pins { connect_pin $chosen $pin }
    if {$buffered} {
        set buffer [insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $pins -location [location_of [driver_of $chosen]] \
            -buffer_name port_clock_$number -net_name port_clock_$number]
        set_dont_touch $buffer
    }
    estimate_parasitics -placement
    puts [format "Port clock: %d pin(s) of %s from %s, %.3f to %.3f ns against %.3f" [llength $pins] $key $chosen \
        $before [get_property [get_pins $probe/CLK] arrival_max_rise] $port_target]
}
# The repairs that follow would size or remove the new clock cells as they please.
for {set index 0} {$index < $gate_copies} {incr index} {
    [$block findInst port_gate_$index] setDoNotTouch 1
}

# A leaf whose flops all moved to a port buffer is left driving nothing (21 such buffers in run
# r22). Its buffer goes, and so does a buffer above it that this leaves without loads.
set unloaded 0
for {set again 1} {$again} {} {
    set again 0
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr unloaded
        set again 1
    }
}
puts "Port clock: $unloaded clock buffers left without loads removed"
detailed_placement

# LATE BANKS
# A bank gate whose flops come more than 0.15 ns after the mean is hung on an earlier net of
# the gating above it, where one brings its latest flop nearer the mean. The few nets whose
# estimate comes nearest are tried. In run r23's first layout, ten such banks held the latest
# 34 flops 0.1 to 0.3 ns above the rest, and so set the skew over every flip-flop.
proc leaf_latest {leaf} {
    tcl::mathfunc::max {*}[flop_arrivals $leaf]
}
proc bank_latest {gate} {
    set times {}
    foreach net [subtree_nets [get_full_name [get_nets -of_objects [get_pins $gate/GCLK]]]] {
        lappend times {*}[flop_arrivals $net]
    }
    if {![llength $times]} { return {} }
    tcl::mathfunc::max {*}$times
}
# Hangs a clock input on an earlier net of its own gating, where one brings the latest flop
# behind it (as the command in measure reads it) nearer the mean plus offset, and returns the
# net and that time. The nets whose estimate comes nearest are tried, as many as tries; the
# input's own net, its own cell's nets, the SRAM and port clock nets and nets with eight loads
# are left out, and no move may take the latest flop under 0.1 ns before the mean.
proc hang_earlier {input latest mean offset tries measure} {
    set parent [get_full_name [get_nets -of_objects $input]]
    set own [get_cells -of_objects $input]
    set below [expr {$latest - [get_property $input arrival_max_rise]}]
    set ranked {}
    foreach candidate [subtree_nets [domain_root $parent]] {
        if {$candidate eq $parent || [regexp {^(ram|port)_clock_} $candidate]} continue
        if {[llength [get_pins -of_objects [get_nets $candidate] -filter "direction == input"]] >= 8} continue
        set driver [driver_of $candidate]
        if {[llength $driver] != 1 || [get_cells -of_objects $driver] eq $own} continue
        set guess [expr {[get_property $driver arrival_max_rise] + $below}]
        if {$guess >= $latest - 0.03} continue
        lappend ranked [list [expr {abs($guess - $mean - $offset)}] $candidate]
    }
    set best [list $latest $parent]
    foreach candidate [lrange [lsort -real -index 0 $ranked] 0 [expr {$tries - 1}]] {
        set candidate [lindex $candidate 1]
        disconnect_pin $parent $input
        connect_pin $candidate $input
        estimate_parasitics -placement
        set time [{*}$measure]
        if {$time < [lindex $best 0] && $time > $mean - 0.1} { set best [list $time $candidate] }
        disconnect_pin $candidate $input
        connect_pin $parent $input
    }
    if {[lindex $best 1] ne $parent} {
        disconnect_pin $parent $input
        connect_pin [lindex $best 1] $input
    }
    return $best
}
estimate_parasitics -placement
set times [flop_arrivals_all]
set mean_arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set bank_limit [expr {$mean_arrival + 0.15}]
set banks_moved 0
set banks_late 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || [regexp $::rtl_gate [string map {\\ {}} [$inst getName]]]} continue
    set gate [$inst getName]
    set latest [bank_latest $gate]
    if {$latest eq "" || $latest <= $bank_limit} continue
    incr banks_late
    set input [get_pins $gate/CLK]
    set parent [get_full_name [get_nets -of_objects $input]]
    lassign [hang_earlier $input $latest $mean_arrival 0.05 4 [list bank_latest $gate]] time chosen
    if {$chosen ne $parent} {
        incr banks_moved
        puts [format "Late bank: %s from %s to %s, %.3f to %.3f ns" $gate $parent $chosen $latest $time]
    }
}
estimate_parasitics -placement
puts "Late bank: $banks_moved of $banks_late bank gates over [format %.3f $bank_limit] ns moved"

# LATE LEAVES
# The skew over every flip-flop is held to 0.6 ns, and the early port flops take up to 0.4 ns
# of it, so the tree's latest leaves move to an earlier net of their own gating where one
# brings their flops nearer the mean.
estimate_parasitics -placement
set times [flop_arrivals_all]
set mean_arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set late_limit [expr {$mean_arrival + 0.12}]
set late_leaves [dict create]
foreach pin [flop_clock_pins] {
    set time [get_property $pin arrival_max_rise]
    if {![string is double -strict $time] || abs($time) > 1e6 || $time <= $late_limit} continue
    set leaf [get_full_name [get_nets -of_objects $pin]]
    if {[regexp {^port_(clock|gate)_} $leaf]} continue
    set driver [driver_of $leaf]
    if {[llength $driver] != 1} continue
    set cell [get_cells -of_objects $driver]
    if {![string match sg13g2_buf_* [get_property $cell ref_name]] || [[$block findInst [get_full_name $cell]] isDoNotTouch]} continue
    dict set late_leaves $leaf [get_full_name $cell]
}
set late_moved 0
dict for {leaf cell} $late_leaves {
    set input [get_pins $cell/A]
    set parent [get_full_name [get_nets -of_objects $input]]
    set latest [leaf_latest $leaf]
    lassign [hang_earlier $input $latest $mean_arrival 0 6 [list leaf_latest $leaf]] time chosen
    if {$chosen ne $parent} {
        incr late_moved
        puts [format "Late leaf: %s from %s to %s, %.3f to %.3f ns" $leaf $parent $chosen $latest $time]
    }
}
estimate_parasitics -placement
puts "Late leaf: $late_moved of [dict size $late_leaves] leaves over [format %.3f $late_limit] ns moved"
detailed_placement

# An early port flop that shifts into the next flop of its chain launches ahead of that flop's
# clock, so the scan branch gets a delay cell of its own. The hold repair can then pad that
# branch without putting cells into the path to the pin.
set scan_delays 0
dict for {flop one} $port_flops {
    set net [get_nets -of_objects [get_pins $flop/Q]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        if {[get_property $pin name] ne "SCD"} continue
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pin -location [location_of $pin] \
            -buffer_name scan_delay_$scan_delays -net_name scan_delay_$scan_delays
        incr scan_delays
    }
}
puts "Port clock: $scan_delays scan branches of early flops delayed"

# A scan chain's last flop also drives its own logic, often far off. That branch gets a buffer
# beside the flop, so that the flop's output sees only the port buffer, the scan branch and one
# buffer, and reaches its pin sooner.
set split_count 0
dict for {flop one} $port_flops {
    set net [get_nets -of_objects [get_pins $flop/Q]]
    set others {}
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $pin]
        if {[regexp {^(scan_delay_|output)} [get_full_name $cell]]} continue
        lappend others $pin
    }
    if {![llength $others] || [llength [get_ports -quiet -of_objects $net]]} continue
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins $others -location [location_of [get_pins $flop/Q]] \
        -buffer_name port_split_$split_count -net_name port_split_$split_count
    incr split_count
}
puts "Port clock: $split_count port flops' own logic split off their output"
detailed_placement

# TIMING BEHIND THE TREE
# With clock_tree_built set, budgets count from the mean flip-flop arrival, so the SDC is reread.
set ::clock_tree_built 1
read_timing $sdc
read_corner_wire_values
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# HOLD INTO GATED FLIP-FLOPS
# A flip-flop on the free clock that hands its data straight to one behind a lane or solver gate
# shares only the first levels of the trunk with it, since each RTL gate takes its clock near
# the root. Under the 5% derates such transfers keep 0.07 to 0.2 ns of hold at the fast corner,
# and routing takes some of that. The launching leaf is made later instead of padding the data:
# by a larger leaf buffer, which loads the bank gate in front of it more (about 25 ps at fast),
# else by one more buffer (about 45 ps). The early port flops' leaves are left as they are, since
# their taps were chosen for both corners above.
set transfer_hold 0.14    ;# ns at the fast corner, the repair's margin and what routing took
# Whether an RTL gate is behind the pin
proc gated {pin} {
    expr {[lindex [gates_behind $pin] 0] > 0}
}

proc clock_pin {pin} {
    if {![llength [get_cells -quiet -of_objects $pin]]} { return {} }
    get_pins -quiet [get_full_name [get_cells -of_objects $pin]]/CLK
}

# Whether a path's endpoint is a flip-flop behind an RTL gate
proc late_capture {pin} {
    if {[llength [get_ports -quiet [get_full_name $pin]]]} { return 0 }
    set clock [clock_pin $pin]
    expr {[llength $clock] && [gated $clock]}
}

proc leaf_driver {leaf} {
    get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets $leaf] -filter "direction == output"]
}

# Worst hold slack at fast from the leaf's flip-flops to gated ones and outputs
proc transfer_slack {leaf} {
    set worst ""
    set launch [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]
    foreach end [find_timing_paths -path_delay min -scenes fast -from $launch -group_path_count 1000 -endpoint_path_count 1] {
        if {![late_capture [get_property $end endpoint]]} continue
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

set flops [dict create]
foreach pin [flop_clock_pins] { dict set flops [get_full_name $pin] 1 }
set leaves {}
foreach end [find_timing_paths -path_delay min -scenes fast -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $transfer_hold] {
    set launch [clock_pin [get_property $end startpoint]]
    if {![llength $launch] || [gated $launch] || ![late_capture [get_property $end endpoint]]} continue
    set leaf [get_full_name [get_nets -of_objects $launch]]
    if {[regexp {^port_(clock|gate)_} $leaf]} continue
    set driver [leaf_driver $leaf]
    if {![llength $driver] || ![string match sg13g2_buf_* [get_property $driver ref_name]]} continue
    set loads [get_pins -of_objects [get_nets $leaf] -filter "direction == input"]
    if {[llength [lmap pin $loads { if {[dict exists $flops [get_full_name $pin]]} continue; set pin }]]} continue
    dict set leaves $leaf 1
}

# A leaf made later must stay within the skew limit of the earliest flop, the early port flops
# among them, with a margin for routing. Past that the repair pads the data instead.
set skew_ceiling [expr {[tcl::mathfunc::min {*}[flop_arrivals_all]] + 0.44}]
set delay_count 0
foreach leaf [dict keys $leaves] {
    set before [transfer_slack $leaf]
    set driver [leaf_driver $leaf]
    set latest [tcl::mathfunc::max {*}[flop_arrivals $leaf]]
    if {$latest + 0.08 > $skew_ceiling} {
        puts [format "Clock delay: %s left, its flops at %.3f ns and the ceiling %.3f ns" $leaf $latest $skew_ceiling]
        continue
    }
    set master [get_property $driver ref_name]
    if {$master ne "sg13g2_buf_16"} {
        replace_cell $driver sg13g2_buf_16
        estimate_parasitics -placement
        set after [transfer_slack $leaf]
        if {$after >= $transfer_hold} {
            set_dont_touch $driver
            puts [format "Clock delay: %s, %s to sg13g2_buf_16, hold %.3f to %.3f ns" $leaf $master $before $after]
            continue
        }
        replace_cell $driver $master
    }
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $leaf] \
        -buffer_name clock_delay_$delay_count -net_name clock_delay_$delay_count]
    incr delay_count
    estimate_parasitics -placement
    set delayed [get_full_name [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]]
    set latest [tcl::mathfunc::max {*}[flop_arrivals $delayed]]
    if {$latest > $skew_ceiling} {
        remove_buffers [list $buffer]
        estimate_parasitics -placement
        puts [format "Clock delay: %s left, one more buffer took its flops to %.3f ns, over the ceiling %.3f ns" $leaf $latest $skew_ceiling]
        continue
    }
    set_dont_touch $buffer
    set after [transfer_slack $delayed]
    puts [format "Clock delay: %s, one more buffer, hold %.3f to %.3f ns" $leaf $before $after]
}
detailed_placement
estimate_parasitics -placement

# REPAIR
repair_design
repair_timing -setup -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
log_bank_gates "after the tree"

# REPORTS
estimate_parasitics -placement
report_stage $out
report_cts -out_file $out/reports/cts.txt

write_db $out/cts.odb
write_def $out/cts.def
