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

# SCAN FLOPS
# Every scan flop by the centre of its placed cell. Placement may have buffered scan_en
# already, so they are found by their cells.
set scan_masters {}
foreach {plain twin} [array get scan_twin] { lappend scan_masters $twin }
for {set index 0} {$index < 5} {incr index} { set members($index) {} }
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend members([region_of $x]) [list $inst $x $y]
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
# band the chain snakes along strips four rows high, from the north down.
set strip [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set ordered {}
for {set index 0} {$index < 5} {incr index} {
    set flops [lsort -integer -decreasing -index 2 $members($index)]
    set count [llength $flops]
    for {set band 0} {$band < $chains($index)} {incr band} {
        set first [expr {$band * $count / $chains($index)}]
        set last [expr {($band + 1) * $count / $chains($index) - 1}]
        set rows {}
        foreach flop [lrange $flops $first $last] {
            dict lappend rows [expr {-[lindex $flop 2] / $strip}] $flop
        }
        set chain {}
        set eastward 1
        foreach key [lsort -integer [dict keys $rows]] {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {!$eastward} { set row [lreverse $row] }
            set eastward [expr {!$eastward}]
            foreach flop $row { lappend chain [lindex $flop 0] }
        }
        lappend ordered [list $index $chain]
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

# Chains are numbered from west to east, as their scan_out pins are along the south edge.
set report [open $::env(STAGE_OUT)/scan_chains.rpt w]
set number 0
foreach item $ordered {
    lassign $item index chain
    set net [port_net "scan_in\[$number\]"]
    foreach inst $chain {
        [$inst findITerm SCD] connect $net
        set net [output_net $inst]
    }

    # The RTL ties scan_out low: hang the port on the last flop and drop the old driver.
    set port [$block findBTerm "scan_out\[$number\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
        $port disconnect
        drop_unread $old
    }
    $port connect $net

    set head [[lindex $chain 0] getName]
    set tail [[lindex $chain end] getName]
    puts $report "chain $number [lindex $region_names $index] [llength $chain] $head $tail"
    incr number
}
close $report
puts "Scan: $number chains stitched"
