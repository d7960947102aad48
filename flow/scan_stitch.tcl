set block [ord::get_db_block]

# REGIONS
set region_edges [column_edges $block]
set region_names {lane0 lane1 centre lane2 lane3}

proc region_of {x} {
    for {set index 1} {$index < 5} {incr index} {
        if {$x < [lindex $::region_edges $index]} { return [expr {$index - 1}] }
    }
    return 4
}

# CLOCK ROOTS
# A flop's clock branch is its clock root: the first RTL gate behind its clock pin (a lane's
# or the solver's) or else the clock port. The walk passes buffers, inverters and the bank
# gates of synthesis, which the clock tree balances with the rest of their root, so that a
# chain needs no lockup latch between two bank gates.
set clock_roots [dict create]

proc clock_root {net} {
    set start [$net getName]
    if {[dict exists $::clock_roots $start]} { return [dict get $::clock_roots $start] }
    for {set step 0} {$step < 64} {incr step} {
        foreach port [$net getBTerms] {
            dict set ::clock_roots $start [$port getName]
            return [$port getName]
        }
        set driver NULL
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} { set driver [$pin getInst] }
        }
        if {$driver eq "NULL"} { error "clock net [$net getName] has no driver" }
        set master [[$driver getMaster] getName]
        set name [string map {\\ {}} [$driver getName]]
        if {[regexp {^sg13g2_(buf|inv)_} $master]} {
            set net [[$driver findITerm A] getNet]
        } elseif {$master eq "sg13g2_slgcp_1" && ![regexp $::rtl_gate $name]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            dict set ::clock_roots $start [$driver getName]
            return [$driver getName]
        }
    }
    error "no clock root within $step cells of net $start"
}

# SCAN FLOPS
# Scan flops are found by their cells, because placement may have buffered scan_en already,
# and go to the region of their cell's centre.
set scan_masters {}
foreach {plain twin} [array get scan_twin] { lappend scan_masters $twin }
for {set index 0} {$index < 5} {incr index} { set members($index) {} }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend members([region_of $x]) [list $inst $x $y [clock_root [[$inst findITerm CLK] getNet]]]
}

# Whether a flop's clock comes straight from a bank gate of synthesis
proc banked {inst} {
    foreach pin [[[$inst findITerm CLK] getNet] getITerms] {
        if {![$pin isOutputSignal]} continue
        set driver [$pin getInst]
        return [expr {[[$driver getMaster] getName] eq "sg13g2_slgcp_1" && \
            ![regexp $::rtl_gate [string map {\\ {}} [$driver getName]]]}]
    }
    return 0
}

# CHAINS PER REGION
# One chain to each region that holds flops, and the rest to the longest chains.
set allotted 0
for {set index 0} {$index < 5} {incr index} {
    set chains($index) [expr {[llength $members($index)] > 0}]
    incr allotted $chains($index)
}
for {} {$allotted < $scan_chains} {incr allotted} {
    set longest -1
    set longest_length 0
    for {set index 0} {$index < 5} {incr index} {
        if {$chains($index) == 0} continue
        set count [llength $members($index)]
        set length [expr {$count / double($chains($index))}]
        if {$count > $chains($index) && $length > $longest_length} {
            set longest $index
            set longest_length $length
        }
    }
    if {$longest < 0} break
    incr chains($longest)
}

# ORDER
# A region's flops are split into bands from north to south, one band a chain. Inside a
# band the flops of each clock root stay together, the largest group first, so that a
# chain changes root as seldom as it can. Each group snakes along strips four rows high,
# southward and northward in turn, so that the next group starts near the last one's end.
proc snake {flops strip southward} {
    set rows {}
    foreach flop $flops {
        dict lappend rows [expr {-[lindex $flop 2] / $strip}] $flop
    }
    set keys [lsort -integer [dict keys $rows]]
    if {!$southward} { set keys [lreverse $keys] }
    set chain {}
    set eastward 1
    foreach key $keys {
        set row [lsort -integer -index 1 [dict get $rows $key]]
        if {!$eastward} { set row [lreverse $row] }
        set eastward [expr {!$eastward}]
        foreach flop $row { lappend chain [lindex $flop 0] }
    }
    return $chain
}

set strip [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set ordered {}
for {set index 0} {$index < 5} {incr index} {
    set flops [lsort -integer -decreasing -index 2 $members($index)]
    set count [llength $flops]
    for {set band 0} {$band < $chains($index)} {incr band} {
        set first [expr {$band * $count / $chains($index)}]
        set last [expr {($band + 1) * $count / $chains($index) - 1}]
        set groups {}
        foreach flop [lrange $flops $first $last] {
            dict lappend groups [lindex $flop 3] $flop
        }
        set sizes {}
        dict for {root group} $groups { lappend sizes [list $root [llength $group]] }

        # The chain ends in the south at its scan_out pin, so with an even number of groups
        # the last one runs southward too.
        set total [llength $sizes]
        set segments {}
        set position 0
        foreach size [lsort -integer -decreasing -index 1 $sizes] {
            set root [lindex $size 0]
            set southward [expr {$position % 2 == 0 || $position == $total - 1}]
            lappend segments [list $root [snake [dict get $groups $root] $strip $southward]]
            incr position
        }
        # The chain's last flop drives scan_out, which has the outputs' budget in function, so
        # it is moved to that pin and clocked early. A bank gate would hold its clock late, so
        # the last flop is the southmost of the last group that has none.
        # Where the last group has none, a group that has one ends the chain instead.
        for {set at [expr {[llength $segments] - 1}]} {$at >= 0} {incr at -1} {
            set free [lmap inst [lindex $segments $at 1] { if {[banked $inst]} continue; set inst }]
            if {[llength $free]} break
        }
        if {$at >= 0 && $at < [llength $segments] - 1} {
            set moved [lindex $segments $at]
            set segments [concat [lreplace $segments $at $at] [list $moved]]
        }
        lassign [lindex $segments end] root chain
        set free [lmap inst $chain { if {[banked $inst]} continue; set inst }]
        if {[llength $free]} {
            set last [lindex [lsort -integer -index 1 [lmap inst $free { list $inst [lindex [$inst getLocation] 1] }]] 0 0]
            set chain [concat [lsearch -all -inline -not -exact $chain $last] [list $last]]
            lset segments end [list $root $chain]
        }
        lappend ordered [list $index $segments]
    }
}

# STITCH
proc port_net {name} {
    set port [$::block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $port connect $net
    }
    return $net
}

proc output_net {inst} {
    set pin [$inst findITerm Q]
    set net [$pin getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "scan_[$inst getId]"]
        $pin connect $net
    }
    return $net
}

# A net that only a tie cell or a buffer drives, and that nothing reads any more, goes
# with its driver, back along the buffer's input.
proc drop_unread {net} {
    if {[llength [$net getBTerms]] > 0} return
    set drivers {}
    foreach pin [$net getITerms] {
        if {![$pin isOutputSignal]} return
        lappend drivers [$pin getInst]
    }
    set inputs {}
    foreach inst $drivers {
        set master [[$inst getMaster] getName]
        if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master]} return
        set pin [$inst findITerm A]
        if {$pin ne "NULL" && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    foreach inst $drivers { odb::dbInst_destroy $inst }
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] { drop_unread $input }
}

# LOCKUP LATCHES
# Where a chain passes from one clock root to another, a latch after the last flop of the
# first root holds its bit for half a period. The latch is clocked from that flop's own
# clock net and open while the clock is low, so it adds no shift cycle and the next root may
# be late by up to half a period. Each gets its own tie cell, and placement legalizes both.
set lockup_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set lockups 0

proc lockup {flop data} {
    set name scan_lockup_$::lockups
    set latch [odb::dbInst_create $::block $::lockup_master $name]
    set tie [odb::dbInst_create $::block $::tie_master scan_tiehi_$::lockups]
    set high [odb::dbNet_create $::block scan_tiehi_$::lockups]
    [$tie findITerm L_HI] connect $high
    [$latch findITerm RESET_B] connect $high
    [$latch findITerm D] connect $data
    [$latch findITerm GATE_N] connect [[$flop findITerm CLK] getNet]
    set output [odb::dbNet_create $::block ${name}_q]
    [$latch findITerm Q] connect $output

    set box [$flop getBBox]
    set x [$box xMax]
    foreach cell [list $latch $tie] {
        $cell setLocation $x [$box yMin]
        $cell setOrient [$flop getOrient]
        $cell setPlacementStatus PLACED
        incr x [[$cell getMaster] getWidth]
    }
    incr ::lockups
    return $latch
}

# Chains are numbered from west to east, as their scan_out pins are along the south edge.
# The report lists every chain's flops and latches in shift order, with their clock roots.
set report [open $::env(STAGE_OUT)/scan_chains.rpt w]
set number 0
foreach item $ordered {
    lassign $item index segments
    set net [port_net "scan_in\[$number\]"]
    set lines {}
    set length 0
    set latches 0
    set previous {}
    foreach segment $segments {
        if {$previous ne ""} {
            set latch [lockup $previous $net]
            set net [output_net $latch]
            lappend lines "  lockup [$latch getName] $root"
            incr latches
        }
        lassign $segment root chain
        foreach inst $chain {
            [$inst findITerm SCD] connect $net
            set net [output_net $inst]
            lappend lines "  flop [$inst getName] $root"
            incr length
        }
        set previous [lindex $chain end]
    }

    # The RTL ties scan_out low, so the port moves to the last flop and the old driver goes.
    set port [$block findBTerm "scan_out\[$number\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        drop_unread $old
    }
    $port connect $net

    set head [[lindex $segments 0 1 0] getName]
    set tail [[lindex $segments end 1 end] getName]
    puts $report "chain $number [lindex $region_names $index] $length $latches $head $tail"
    puts $report [join $lines "\n"]
    incr number
}
close $report

global_connect
puts "Scan: $number chains stitched, $lockups lockup latches"
