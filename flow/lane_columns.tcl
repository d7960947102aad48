set block [ord::get_db_block]
set edges [column_edges $block]

# Column of each lane, with the centre in column 2
set column_of {0 0 1 1 2 3 3 4}

# LABELS
# Cells inside a lane take its column, other hierarchical cells the centre, top-level ones a vote.
set labels {}
set movable {}
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set id [$inst getId]
    lappend movable $id $inst
    set name [string map {\\ {}} [$inst getName]]
    if {[regexp {^[A-Za-z_]*lane\W*([0-3])\W*\.} $name -> lane]} {
        dict set labels $id [dict get $column_of $lane]
    } elseif {[string first . $name] > 0} {
        dict set labels $id 2
    }
}

# An unlabelled cell takes the column that most of its neighbours have, over nets of few pins.
set nets {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins [$net getITerms]
    if {[llength $pins] < 2 || [llength $pins] > 24} continue
    lappend nets [lmap pin $pins { [$pin getInst] getId }]
}
for {set round 0} {$round < 30} {incr round} {
    set votes {}
    foreach ids $nets {
        set known {}
        foreach id $ids { if {[dict exists $labels $id]} { lappend known [dict get $labels $id] } }
        if {![llength $known]} continue
        foreach id $ids {
            if {[dict exists $labels $id]} continue
            foreach label $known { dict incr votes "$id,$label" }
        }
    }
    if {![dict size $votes]} break
    set best {}
    dict for {key count} $votes {
        lassign [split $key ,] id label
        if {![dict exists $best $id] || $count > [lindex [dict get $best $id] 1]} { dict set best $id [list $label $count] }
    }
    dict for {id choice} $best { dict set labels $id [lindex $choice 0] }
}

# SPREAD
# Each column's cells keep their order in x from the first placement, spread over the column.
for {set column 0} {$column < 5} {incr column} { set column_cells($column) {} }
foreach {id inst} $movable {
    set column [expr {[dict exists $labels $id] ? [dict get $labels $id] : 2}]
    set box [$inst getBBox]
    lappend column_cells($column) [list $inst [$box xMin] [$box yMin]]
}
for {set column 0} {$column < 5} {incr column} {
    set cells [lsort -integer -index 1 $column_cells($column)]
    set count [llength $cells]
    set left [lindex $edges $column]
    set width [expr {[lindex $edges [expr {$column + 1}]] - $left}]
    set rank 0
    foreach cell $cells {
        lassign $cell inst x y
        set x [expr {$left + int(($rank + 0.5) * $width / $count) - [[$inst getMaster] getWidth] / 2}]
        $inst setLocation $x $y
        incr rank
    }
    puts "Lane columns: [llength $cells] cells in column $column"
}
