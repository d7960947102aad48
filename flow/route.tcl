source flow/settings.tcl
source flow/backend.tcl
set out $::env(STAGE_OUT)

read_corners
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_timing $::env(STAGE_SDC)
read_corner_wire_values
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach layer [array names layer_adjustment] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# GLOBAL ROUTE
file mkdir $out/reports
global_route -congestion_report_file $out/reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
# The setup margin leaves room for the detailed route. Without it the extracted slack came
# out 0.1 ns worse (run r05). Hold keeps its margin for the SRAM inputs.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 0.15 -hold_margin 0.1
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repaired.rpt

# ANTENNAS
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/congestion_antennas.rpt

estimate_parasitics -global_routing
report_stage $out
write_db $out/global_route.odb

# DETAILED ROUTE
set_thread_count $::env(STAGE_ROUTE_THREADS)
detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1

write_db $out/route.odb
write_def $out/route.def
