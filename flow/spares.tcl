set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set spare_reports $::env(STAGE_OUT)/reports
file mkdir $spare_reports

# FREE ROW SPANS
# Each row less the SRAMs and their halos, as {x_low x_high y_low y_high}
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo_x [expr {round($ram_halo_x * $dbu)}]
    set halo_y [expr {round($ram_halo_y * $dbu)}]
    lappend blocked [list [expr {[$box xMin] - $halo_x}] [expr {[$box xMax] + $halo_x}] \
        [expr {[$box yMin] - $halo_y}] [expr {[$box yMax] + $halo_y}]]
}

set widest 0
foreach {kind name count} $spare_mix {
    set master [$db findMaster $name]
    if {$master eq "NULL"} { error "spare master $name is not in the library" }
    if {[$master getWidth] > $widest} {
        set widest [$master getWidth]
        set anchor_kind $kind
        set anchor_master $name
    }
}
set tie_master [$db findMaster $spare_tie]
if {$tie_master eq "NULL"} { error "spare tie master $spare_tie is not in the library" }

set spans {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach cut $blocked {
        lassign $cut cut_low cut_high cut_bottom cut_top
        if {$cut_bottom >= [$box yMax] || $cut_top <= [$box yMin]} continue
        set kept {}
        foreach piece $pieces {
            lassign $piece low high
            if {$cut_low > $low} { lappend kept [list $low [expr {min($high, $cut_low)}]] }
            if {$cut_high < $high} { lappend kept [list [expr {max($low, $cut_high)}] $high] }
        }
        set pieces $kept
    }
    foreach piece $pieces {
        lassign $piece low high
        if {$high - $low >= $widest} { lappend spans [list $low $high [$box yMin] [$box yMax]] }
    }
}
if {![llength $spans]} { error "no free row spans for spare cells" }

# CLUSTER POINTS
# Lattice points that fall on an SRAM or its halo move to the nearest free row span.
set core [$block getCoreArea]
set edge [expr {$spare_edge * $dbu}]
set columns [expr {int(ceil([$core dx] / ($spare_pitch_x * $dbu)))}]
set lattice_rows [expr {int(ceil(([$core dy] - 2 * $edge) / ($spare_pitch_y * $dbu))) + 1}]
if {$lattice_rows % 2 == 0} { incr lattice_rows }
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {([$core dy] - 2.0 * $edge) / ($lattice_rows - 1)}]

set points {}
for {set j 0} {$j < $lattice_rows} {incr j} {
    set y [expr {[$core yMin] + $edge + $j * $step_y}]
    if {$j % 2 == 0} {
        for {set i 0} {$i <= $columns} {incr i} { lappend points [list [expr {[$core xMin] + $i * $step_x}] $y] }
    } else {
        for {set i 0} {$i < $columns} {incr i} { lappend points [list [expr {[$core xMin] + ($i + 0.5) * $step_x}] $y] }
    }
}

proc free_point {x y} {
    set best {}
    foreach span $::spans {
        lassign $span low high bottom top
        set span_x [expr {min(max($x, $low + $::widest / 2), $high - $::widest / 2)}]
        set span_y [expr {min(max($y, $bottom), $top)}]
        set distance [expr {hypot($span_x - $x, $span_y - $y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance [expr {round($span_x)}] $bottom]
        }
    }
    lrange $best 1 2
}

# LEGALIZATION
# Every other instance is locked, so that only the given spares move, and then gets its own
# status back.
proc place_spares {movers} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $movers $inst]} continue
        if {![$inst isPlaced]} { error "instance [$inst getName] is not placed ahead of the spares" }
        lappend held $inst [$inst getPlacementStatus] [$inst getLocation]
        $inst setPlacementStatus LOCKED
    }
    detailed_placement
    foreach {inst status location} $held {
        $inst setPlacementStatus $status
        if {[$inst getLocation] ne $location} { error "instance [$inst getName] moved while the spares were placed" }
    }
    dict for {inst cluster} $movers {
        if {![$inst isPlaced]} { error "cluster $cluster can't be placed: [$inst getName] found no site" }
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

# CLUSTERS
# The widest cell of each cluster is placed first, and the cluster then forms around it. Where
# the logic is dense, a gap that wide can lie tens of microns from the cluster's point. Power
# pins are joined by the design's own global connection rules.
set spares {}
set cluster_of [dict create]
set anchor_of [dict create]
set centres [dict create]

proc build_clusters {points} {
    global block db dbu spares cluster_of anchor_of centres spare_mix spare_tie_fanout spare_spread
    set anchors [dict create]
    foreach point $points {
        set cluster c[dict size $anchor_of]
        lassign [free_point {*}$point] x y
        set master [$db findMaster $::anchor_master]
        set inst [odb::dbInst_create $block $master spare_${cluster}_${::anchor_kind}_0]
        $inst setOrient R0
        $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        lappend spares $inst
        dict set cluster_of $inst $cluster
        dict set anchor_of $cluster $inst
        dict set anchors $inst $cluster
    }
    place_spares $anchors

    set members [dict create]
    dict for {anchor cluster} $anchors {
        lassign [centre $anchor] x y
        set y [[$anchor getBBox] yMin]
        set cells {}
        set inputs {}
        foreach {kind name count} $spare_mix {
            for {set n 0} {$n < $count} {incr n} {
                if {$kind eq $::anchor_kind && $n == 0} {
                    set inst $anchor
                } else {
                    set inst [odb::dbInst_create $block [$db findMaster $name] spare_${cluster}_${kind}_$n]
                    lappend cells $inst
                }
                foreach pin [$inst getITerms] {
                    if {[$pin isInputSignal]} { lappend inputs $pin }
                }
            }
        }

        set ties [expr {([llength $inputs] + $spare_tie_fanout - 1) / $spare_tie_fanout}]
        for {set n 0} {$n < $ties} {incr n} {
            set tie [odb::dbInst_create $block $::tie_master spare_${cluster}_tie_lo_$n]
            set net [odb::dbNet_create $block spare_${cluster}_lo_$n]
            lappend cells $tie
            foreach pin [$tie getITerms] {
                if {[$pin isOutputSignal]} { $pin connect $net }
            }
            foreach pin [lrange $inputs [expr {$n * $spare_tie_fanout}] [expr {($n + 1) * $spare_tie_fanout - 1}]] {
                $pin connect $net
            }
            $net setDoNotTouch 1
        }

        foreach inst $cells {
            $inst setOrient R0
            $inst setLocation [expr {round($x - [[$inst getMaster] getWidth] / 2)}] $y
            $inst setPlacementStatus PLACED
            lappend spares $inst
            dict set cluster_of $inst $cluster
            dict set members $inst $cluster
        }
    }
    global_connect
    place_spares $members

    # Each cell must stand near its cluster's widest cell.
    set limit [expr {$spare_spread * $dbu}]
    set coordinates [dict create]
    dict for {inst cluster} [dict merge $anchors $members] {
        $inst setDoNotTouch 1
        lassign [centre [dict get $anchor_of $cluster]] anchor_x anchor_y
        lassign [centre $inst] x y
        set offset [expr {hypot($x - $anchor_x, $y - $anchor_y)}]
        if {$offset > $limit} {
            error "cluster $cluster can't be placed: [$inst getName] stands [format %.1f [expr {$offset / $dbu}]] um from its widest cell"
        }
        dict lappend coordinates $cluster $x $y
    }
    dict for {cluster values} $coordinates {
        set xs [lmap {x y} $values { set x }]
        set ys [lmap {x y} $values { set y }]
        dict set centres $cluster [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
    }
}

# REACH
# Farthest logic cell from its nearest cluster, as {distance cell cluster x y manhattan}. The
# kit's LEF gives tie, fill and decap cells the plain class CORE, so logic cells are also told
# by name.
proc farthest_logic {} {
    global block dbu cluster_of centres
    set farthest {0 {} {} 0 0 0}
    set wire 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [dict exists $cluster_of $inst]} continue
        if {[$master getType] in {CORE_WELLTAP CORE_ANTENNACELL CORE_TIEHIGH CORE_TIELOW}} continue
        if {[regexp {tap|antenna|tie|fill|decap} [$master getName]]} continue
        lassign [centre $inst] x y
        set nearest {}
        dict for {cluster point} $centres {
            lassign $point cluster_x cluster_y
            set distance [expr {hypot($cluster_x - $x, $cluster_y - $y)}]
            if {![llength $nearest] || $distance < [lindex $nearest 0]} {
                set nearest [list $distance $cluster [expr {abs($cluster_x - $x) + abs($cluster_y - $y)}]]
            }
        }
        lassign $nearest distance cluster manhattan
        set wire [expr {max($wire, $manhattan)}]
        if {$distance > [lindex $farthest 0]} { set farthest [list $distance [$inst getName] $cluster $x $y] }
    }
    if {![llength [lindex $farthest 1]]} { error "no logic cells found to measure the spares' reach" }
    list {*}[lrange $farthest 0 4] $wire
}

build_clusters $points
set lattice_count [dict size $anchor_of]

# Where an anchor had to move far, a cluster is added at the farthest logic cell, up to a share
# of the lattice's count. A pitch too coarse for the reach runs out of these and stops below.
set extra_limit [expr {int(ceil($spare_extra * $lattice_count))}]
set farthest [farthest_logic]
while {[lindex $farthest 0] > $spare_reach * $dbu && [dict size $anchor_of] - $lattice_count < $extra_limit} {
    build_clusters [list [lrange $farthest 3 4]]
    set farthest [farthest_logic]
}
lassign $farthest distance far_cell far_cluster far_x far_y wire
set distance [expr {$distance / $dbu}]
check_placement -verbose

# OPEN INPUTS
set open {}
foreach inst $spares {
    foreach pin [$inst getITerms] {
        set mterm [$pin getMTerm]
        if {[$mterm getIoType] ni {INPUT INOUT} || [$mterm getSigType] in {POWER GROUND}} continue
        if {[$pin getNet] eq "NULL"} { lappend open [$inst getName]/[$mterm getName] }
    }
}
if {[llength $open]} { error "[llength $open] spare inputs are unconnected: [lrange $open 0 9]" }

# REPORTS
set cell_area 0.0
set spare_area 0.0
set totals [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[dict exists $cluster_of $inst]} {
        set spare_area [expr {$spare_area + $area}]
        dict incr totals [$master getName]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set cluster_count [dict size $centres]
set share [expr {100.0 * $spare_area / $cell_area}]

set report [open $spare_reports/spares.rpt w]
puts $report [format "%-8s %-18s %12s %8s" kind master per_cluster total]
foreach {kind name count} $spare_mix {
    puts $report [format "%-8s %-18s %12d %8d" $kind $name $count [dict get $totals $name]]
}
set tie_total [dict get $totals $spare_tie]
puts $report [format "%-8s %-18s %12d %8d" tie_lo $spare_tie [expr {$tie_total / $cluster_count}] $tie_total]
puts $report [format "%-8s %-18s %12d %8d" all {} [expr {[llength $spares] / $cluster_count}] [llength $spares]]
puts $report ""
puts $report "clusters $cluster_count ($lattice_count on the lattice, [expr {$cluster_count - $lattice_count}] added)"
puts $report "pitch_x_um [format %.2f [expr {$step_x / $dbu}]]"
puts $report "pitch_y_um [format %.2f [expr {$step_y / $dbu}]]"
puts $report "largest_distance_um [format %.1f $distance] ($far_cell at\
    [format {%.1f %.1f} [expr {$far_x / $dbu}] [expr {$far_y / $dbu}]] to $far_cluster)"
puts $report "largest_manhattan_um [format %.1f [expr {$wire / $dbu}]]"
puts $report "distance_limit_um [format %.1f $spare_reach]"
puts $report "spare_area_um2 [format %.1f $spare_area]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "spare_share_pct [format %.2f $share]"
puts $report ""
puts $report [format "%-8s %10s %10s %-24s" cluster x_um y_um anchor]
dict for {cluster centre} $centres {
    puts $report [format "%-8s %10.2f %10.2f %-24s" $cluster [expr {[lindex $centre 0] / $dbu}] \
        [expr {[lindex $centre 1] / $dbu}] [[dict get $anchor_of $cluster] getName]]
}
close $report

if {$distance > $spare_reach} {
    error "logic cell $far_cell lies [format %.1f $distance] um from the nearest spare cluster, over $spare_reach um"
}

# SPARE FLOPS AND SCAN
# The flops' clock, scan and reset pins stay on the cluster's tie net, so no chain or clock
# tree reaches them.
set report [open $spare_reports/spares_scan.rpt w]
puts $report [format "%-24s %-18s %-8s %-18s %s" flop master chain clock reason]
foreach inst $spares {
    set clock {}
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] eq "CLOCK"} { set clock $pin }
    }
    if {![llength $clock]} continue
    puts $report [format "%-24s %-18s %-8s %-18s %s" [$inst getName] [[$inst getMaster] getName] none \
        [[$clock getNet] getName] "clock tied off, kept for a later metal-only fix"]
}
close $report

puts "Spares: $cluster_count clusters, [llength $spares] cells, [format %.0f $spare_area] um2\
    ([format %.2f $share]% of the cells), largest distance [format %.1f $distance] um"
