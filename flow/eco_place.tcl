source flow/settings.tcl
source flow/backend.tcl
source flow/eco_settings.tcl
set out $::env(STAGE_OUT)
file mkdir $out/reports

read_corners
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_timing $::env(STAGE_SDC)
read_corner_wire_values
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# FROZEN PLACEMENT
# Every cell of the routed layout keeps its place and status. Fill comes out first and goes
# back in the finish stage.
remove_fillers
set frozen [dict create]
foreach inst [$block getInsts] {
    dict set frozen [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}

# PATCH EDITS
set eco_new_insts {}
set eco_touched_nets {}

proc eco_pin_net {name pin} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "ECO: instance $name is not in the layout" }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: $name has no pin $pin" }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block eco_net_[regsub -all {[^A-Za-z0-9_]} $name _]_$pin]
        $iterm connect $net
    }
    return $net
}

proc eco_port_net {name} {
    set port [$::block findBTerm $name]
    if {$port eq "NULL"} { error "ECO: port $name is not in the layout" }
    return [$port getNet]
}

proc eco_make_inst {master name} {
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} { error "ECO: no master $master" }
    set inst [odb::dbInst_create $::block $cell $name]
    if {$inst eq "NULL"} { error "ECO: instance $name exists already" }
    lappend ::eco_new_insts $inst
    return $inst
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: [$inst getName] has no pin $pin" }
    $iterm connect $net
}

# A changed register keeps its name, clock, reset and scan pins, and takes the new D.
proc eco_move_pin {name pin net} {
    set iterm [[$::block findInst $name] findITerm $pin]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::eco_touched_nets $old
    }
    $iterm connect $net
    lappend ::eco_touched_nets $net
}

source $::env(STAGE_PATCH)
set patch_cells [llength $eco_new_insts]

# DEAD LOGIC
# Cells left without loads are removed, back along their inputs, with the nets that they
# leave empty. Storage, macros, gates and dont_touch cells are never removed here. Nets are
# followed by name, because a removed net's handle is no longer valid.
proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    expr {$loads + [llength [$net getBTerms]]}
}

proc removable {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch]} { return 0 }
    if {[regexp $::eco_kept_cells [$master getName]]} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net ne "NULL" && [net_loads $net]} { return 0 }
    }
    return 1
}

set touched [dict create]
foreach net $eco_touched_nets { dict set touched [$net getName] 1 }
set removed {}
set pending [dict keys $touched]
while {[llength $pending]} {
    set next {}
    foreach name $pending {
        set net [$block findNet $name]
        if {$net eq "NULL" || [net_loads $net]} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![removable $inst]} continue
            foreach input [$inst getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend next [[$input getNet] getName] }
            }
            lappend removed [list [$inst getName] [[$inst getMaster] getName]]
            odb::dbInst_destroy $inst
        }
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            dict unset touched $name
        }
    }
    foreach name $next { dict set touched $name 1 }
    set pending [lsort -unique $next]
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} { dict unset touched $name }
}

set report [open $out/reports/removed.txt w]
foreach cell $removed { puts $report $cell }
close $report

# PATCH PLACEMENT
# A new cell starts at the centre of the placed cells on its nets, repeated so that cells
# that connect only to new cells follow their neighbours, and is then legalized in the free
# sites with every frozen cell locked.
set positions [dict create]
for {set round 0} {$round < $eco_place_rounds} {incr round} {
    foreach inst $eco_new_insts {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set name [$neighbour getName]
                if {[dict exists $frozen $name]} {
                    lassign [$neighbour getLocation] x y
                } elseif {[dict exists $positions $name]} {
                    lassign [dict get $positions $name] x y
                } else {
                    continue
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            dict set positions [$inst getName] [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
        }
    }
}
foreach inst $eco_new_insts {
    set name [$inst getName]
    if {![dict exists $positions $name]} { error "ECO: $name has no placed neighbour" }
    $inst setLocation {*}[dict get $positions $name]
    $inst setPlacementStatus PLACED
}

proc lock_frozen {} {
    foreach inst [$::block getInsts] {
        if {[dict exists $::frozen [$inst getName]]} { $inst setPlacementStatus LOCKED }
    }
}

proc unlock_frozen {} {
    dict for {name place} $::frozen {
        set inst [$::block findInst $name]
        if {$inst ne "NULL"} { $inst setPlacementStatus [lindex $place 1] }
    }
}

lock_frozen
detailed_placement -max_displacement $eco_max_displacement
unlock_frozen
global_connect

# PATCH TIMING
# Only new cells may be resized, and new buffers may join any net, so the frozen cells are
# dont_touch while the repair runs. Margins as in the routing stage.
set touch_kept {}
foreach inst [$block getInsts] {
    if {![dict exists $frozen [$inst getName]]} continue
    if {[$inst isDoNotTouch]} { lappend touch_kept [$inst getName] } else { $inst setDoNotTouch 1 }
}
lock_frozen
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin
unlock_frozen
foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]]} { $inst setDoNotTouch 0 }
}
foreach name $touch_kept { [$block findInst $name] setDoNotTouch 1 }
lock_frozen
detailed_placement -max_displacement $eco_max_displacement
unlock_frozen
global_connect

# SPARE CELLS
source flow/eco_spares.tcl
global_connect

# FROZEN CELLS UNMOVED
set swept [dict create]
foreach cell $removed { dict set swept [lindex $cell 0] 1 }
set moved {}
set lost {}
dict for {name place} $frozen {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![dict exists $swept $name]} { lappend lost $name }
    } elseif {[$inst getLocation] ne [lindex $place 0]} {
        lappend moved $name
    }
}
if {[llength $moved]} { error "ECO: [llength $moved] frozen cells moved, such as [lrange $moved 0 4]" }
if {[llength $lost]} { error "ECO: [llength $lost] frozen cells were removed outside the sweep, such as [lrange $lost 0 4]" }
check_placement -verbose

# TOUCHED NETS
# Nets that lost a pin in the patch, and every net of a cell that is not frozen
foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] 1 }
    }
}
foreach name [dict keys $touched] {
    if {[$block findNet $name] eq "NULL"} { dict unset touched $name }
}
set channel [open $out/marked.txt w]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $frozen $name] && ![string match spare_* $name]} { puts $channel $name }
}
close $channel

set channel [open $out/touched_nets.txt w]
foreach name [dict keys $touched] { puts $channel $name }
close $channel
# TIMING ON PLACEMENT ESTIMATES
estimate_parasitics -placement
set summary [open $out/reports/summary.txt w]
puts $summary "patch_cells $patch_cells"
puts $summary "added_cells [expr {[llength [$block getInsts]] - [dict size $frozen] + [llength $removed]}]"
puts $summary "removed_cells [llength $removed]"
puts $summary "touched_nets [dict size $touched]"
foreach corner $corners {
    puts $summary "setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max -scene $corner]]"
    puts $summary "hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -scene $corner]]"
    report_checks -path_delay max -scene $corner -through [get_cells eco_*] -group_path_count 5 -digits 3 \
        > $out/reports/setup_patch_$corner.txt
    report_checks -path_delay min -scene $corner -through [get_cells eco_*] -group_path_count 5 -digits 3 \
        > $out/reports/hold_patch_$corner.txt
}
close $summary

write_db $out/eco_place.odb
