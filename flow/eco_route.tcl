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
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach layer [array names layer_adjustment] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# FROZEN CELLS
# Antenna diodes are the only cells placed here, so every other cell stays locked.
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}

proc lock_all {} {
    foreach inst [$::block getInsts] { $inst setPlacementStatus LOCKED }
}

proc restore_all {} {
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[dict exists $::statuses $name]} { $inst setPlacementStatus [dict get $::statuses $name] }
    }
}

# GLOBAL ROUTE OF THE TOUCHED NETS
# The wires of every net that the patch changed are taken out and routed again. Other nets
# keep their wires.
set touched {}
set channel [open $::env(STAGE_TOUCHED)]
foreach name [split [string trim [read $channel]] "\n"] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "ECO: touched net $name is not in the layout" }
    lappend touched $net
}
close $channel

global_route -start_incremental
set rewired 0
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rewired
    }
}
global_route -end_incremental -congestion_report_file $out/reports/congestion.rpt

# ANTENNAS
lock_all
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_antennas.rpt
restore_all
check_placement -verbose

estimate_parasitics -global_routing
set summary [open $out/reports/summary.txt w]
puts $summary "touched_nets [llength $touched]"
puts $summary "wires_removed $rewired"
foreach corner $corners {
    puts $summary "setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max -scene $corner]]"
    puts $summary "hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -scene $corner]]"
}
close $summary
write_db $out/eco_global.odb

# DETAILED ROUTE
set_thread_count $::env(STAGE_ROUTE_THREADS)
detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1

write_db $out/route.odb
write_def $out/route.def
