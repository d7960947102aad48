set block [ord::get_db_block]

# LOADS
# Every load of a net with the centre of its cell, as {pin x y}
proc tree_loads {net} {
    set loads {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set box [[$pin getInst] getBBox]
        lappend loads [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return $loads
}

# Groups of near-equal size, by halving the set across its longer side
proc split_loads {loads count} {
    if {$count <= 1} { return [list $loads] }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set first_count [expr {$count / 2}]
    set cut [expr {round([llength $loads] * double($first_count) / $count)}]
    concat [split_loads [lrange $sorted 0 $cut-1] $first_count] \
        [split_loads [lrange $sorted $cut end] [expr {$count - $first_count}]]
}

# BUFFERS
# A buffer at the centre of its loads, on a net of its own
proc tree_buffer {tree level master loads} {
    set name ${tree}_tree_l${level}_[incr ::tree_count($tree)]
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $::block ${name}_net]
    [$inst findITerm X] connect $net
    set x 0
    set y 0
    foreach load $loads {
        set pin [lindex $load 0]
        $pin disconnect
        $pin connect $net
        incr x [lindex $load 1]
        incr y [lindex $load 2]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    lappend ::tree_nets($tree) $net
    dict lappend ::tree_fanouts($tree) $level [llength $loads]
    list [$inst findITerm A] $x $y
}

# Levels count from the leaves. Each level splits its loads into as many groups as the
# levels below need at full fanout, so that every branch has the same depth.
proc tree_level {tree level loads} {
    if {$level == 1} {
        return [tree_buffer $tree 1 $::tree_leaf_cell $loads]
    }
    set below [expr {$::tree_fanout ** ($level - 1)}]
    set count [expr {min($::tree_fanout, ([llength $loads] + $below - 1) / $below)}]
    set children [lmap group [split_loads $loads $count] { tree_level $tree [expr {$level - 1}] $group }]
    tree_buffer $tree $level $::tree_branch_cell $children
}

# TREES
# The loads of each region get a subtree of the same depth, and a root buffer beside the
# net's driver feeds the regions' top buffers.
proc build_tree {tree net} {
    set ::tree_count($tree) 0
    set ::tree_nets($tree) {}
    set ::tree_fanouts($tree) {}
    for {set index 0} {$index < 5} {incr index} { set regional($index) {} }
    foreach load [tree_loads $net] {
        lappend regional([region_of [lindex $load 1]]) $load
    }
    set largest [tcl::mathfunc::max {*}[lmap index {0 1 2 3 4} { llength $regional($index) }]]
    set depth 1
    while {$::tree_fanout ** $depth < $largest} { incr depth }

    set tops {}
    for {set index 0} {$index < 5} {incr index} {
        if {[llength $regional($index)]} { lappend tops [tree_level $tree $depth $regional($index)] }
    }
    set root [tree_buffer $tree [expr {$depth + 1}] $::tree_root_cell $tops]

    # The root sits at the driver, whose net now carries only the root's input.
    set driver [driver_of $net]
    foreach port [$net getBTerms] { set driver $port }
    set inst [[lindex $root 0] getInst]
    if {$driver ne "NULL"} {
        set box [$driver getBBox]
        $inst setLocation [$box xMin] [$box yMin]
    }
    [lindex $root 0] connect $net
    lappend ::tree_nets($tree) $net
    return $depth
}

# EXISTING BUFFERS
# Timing-driven placement has buffered both nets already, with buffers and pairs of
# inverters. Those are taken out, so that each tree starts from its driver's net with every
# load on it. A load behind an odd number of inverters would need the inverted signal.
proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match sg13g2_inv_* [[$inst getMaster] getName]
}

proc driver_of {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return NULL
}

proc source_net {net} {
    while {[set driver [driver_of $net]] ne "NULL" && [is_buffer $driver]} {
        set net [[$driver findITerm A] getNet]
    }
    return $net
}

proc absorb_buffers {root {net ""} {inverted 0}} {
    if {$net eq ""} { set net $root }
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} continue
        set inst [$pin getInst]
        if {[is_buffer $inst] || [is_inverter $inst]} {
            set output [[$inst findITerm [expr {[is_buffer $inst] ? "X" : "Y"}]] getNet]
            absorb_buffers $root $output [expr {$inverted ^ [is_inverter $inst]}]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } elseif {$net ne $root} {
            if {$inverted} { error "[$inst getName] takes [$root getName] inverted" }
            $pin disconnect
            $pin connect $root
        }
    }
}

# The synchronized reset is the source of most flip-flops' clear pins, and scan_en starts
# at its port buffer.
set clear_count {}
foreach inst [$block getInsts] {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
    dict incr clear_count [[source_net [$pin getNet]] getName]
}
set reset_net [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $clear_count] 0]]
foreach pin [[[$block findBTerm scan_en] getNet] getITerms] {
    if {[string match scan_en_port* [[$pin getInst] getName]]} {
        set scan_enable_net [[[$pin getInst] findITerm X] getNet]
    }
}
absorb_buffers $reset_net
absorb_buffers $scan_enable_net

file mkdir $out/reports
set channel [open $out/reports/signal_trees.txt w]
foreach {tree net} [list reset $reset_net scan_en $scan_enable_net] {
    set name [$net getName]
    set loads [llength [tree_loads $net]]
    set depth [build_tree $tree $net]
    puts $channel "$tree tree from net $name: $loads loads, [expr {$depth + 1}] buffer levels, root first"
    foreach level [lsort -integer -decreasing [dict keys $::tree_fanouts($tree)]] {
        set fanouts [dict get $::tree_fanouts($tree) $level]
        puts $channel [format "  level %d  %4d buffers  fanout %d to %d" [expr {$depth + 2 - $level}] \
            [llength $fanouts] [tcl::mathfunc::min {*}$fanouts] [tcl::mathfunc::max {*}$fanouts]]
    }
    foreach tree_net $::tree_nets($tree) { set_dont_touch [get_nets [$tree_net getName]] }
}
close $channel
global_connect
