source flow/settings.tcl
source flow/backend.tcl
set out $::env(STAGE_OUT)
file mkdir $out/reports

read_corners
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_timing $::env(STAGE_SDC)
read_corner_wire_values
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach layer [array names layer_adjustment] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# PLACEMENT BEFORE THE EDITS
# Every cell must end where it stands, fill included.
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed [$inst getName] [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
}

# EDITS
# The spares stand under dont_touch until the patch takes them.
proc eco_connect {inst_name pin net_name} {
    set inst [$::block findInst $inst_name]
    if {$inst eq "NULL"} { error "ECO: no instance $inst_name" }
    $inst setDoNotTouch 0
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "ECO: no pin $pin on $inst_name" }
    set old [$iterm getNet]
    if {$old ne "NULL"} { $old setDoNotTouch 0 }
    $iterm disconnect
    if {$net_name ne ""} {
        set net [$::block findNet $net_name]
        if {$net eq "NULL"} { error "ECO: no net $net_name" }
        $net setDoNotTouch 0
        $iterm connect $net
    }
}

global_route -start_incremental
source $::env(STAGE_EDITS)

# Touched nets lose their wires and are routed again. Other nets keep theirs.
set touched {}
set rewired 0
set channel [open $::env(STAGE_TOUCHED)]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO: touched net $name is not in the layout" }
    lappend touched $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
close $channel
global_route -end_incremental -congestion_report_file $out/reports/congestion.rpt

# DETAILED ROUTE
set_thread_count $::env(STAGE_ROUTE_THREADS)
detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1

# ANTENNAS
# No diode can be added, so long new wires are mended by jumpers to a higher layer.
check_antennas -report_file $out/reports/antennas_routed.rpt]
if {[ant::antenna_violation_count] > 0} {
    repair_antennas sg13g2_antennanp -jumper_only -ratio_margin 10
    detailed_route -output_drc $out/reports/route_drc_antennas.rpt -bottom_routing_layer $signal_layer_min \
        -top_routing_layer $signal_layer_max -verbose 1
}
check_antennas -report_file $out/reports/antennas.rpt

# PLACEMENT AFTER THE EDITS
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed $name]} { error "ECO: cell $name was added" }
    if {[dict get $placed $name] ne [list [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "ECO: cell $name moved or changed"
        incr moved
    }
}
if {[dict size $placed] != [llength [$block getInsts]]} { error "ECO: cells were removed" }
if {$moved} { error "ECO: $moved cells moved or changed" }

set summary [open $out/reports/summary.txt w]
puts $summary "touched_nets [llength $touched]"
puts $summary "wires_removed $rewired"
puts $summary "antenna_violations [ant::antenna_violation_count]"
close $summary
write_db $out/route.odb
