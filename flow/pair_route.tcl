source flow/pair_settings.tcl
set out $::env(STAGE_OUT)

read_pair_views
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_timing $::env(STAGE_SDC)
read_corner_wire_values
set_propagated_clock [all_clocks]

# The macros' abstracts close Metal1 to TopMetal1 over their whole outline, so signals route in
# the ring alone and reach the macro pins from its side.
set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach layer [array names layer_adjustment] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# GLOBAL ROUTE
file mkdir $out/reports
global_route -verbose -congestion_report_file $out/reports/congestion.rpt

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -hold -setup_margin 0.05 -hold_margin 0.1 -max_buffer_percent 100
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_repaired.rpt

# INPUT PADDING
# Hold repair pads the inputs with delay cells of 0.23 ns each at the fast corner, and the last
# one can leave an input far over its hold margin, which its setup pays about twice at the slow
# corner: the chain inputs came 0.032 ns short of setup with 0.3 ns of hold to spare (run r23).
# On an input with under 0.15 ns of setup, each delay cell takes the smallest kind that keeps
# the hold margin on every path through it.
set trim_kinds {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set trimmed 0
foreach port [all_inputs] {
    set paths [find_timing_paths -from $port -path_delay max -scenes slow]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] >= 0.15} continue
    foreach cell [get_fanout -from $port -only_cells] {
        if {[get_full_name $cell] eq ""} continue
        set kind [get_property $cell ref_name]
        set at [lsearch $trim_kinds $kind]
        if {$at <= 0} continue
        set output [get_pins -of_objects $cell -filter "direction == output"]
        foreach smaller [lrange $trim_kinds 0 [expr {$at - 1}]] {
            replace_cell $cell $smaller
            set hold [get_property [lindex [find_timing_paths -through $output -path_delay min -scenes fast] 0] slack]
            if {$hold >= 0.1} { incr trimmed; set kind $smaller; break }
            replace_cell $cell $kind
        }
    }
}
puts "Input padding: $trimmed delay cells made smaller"

# ANTENNAS
global_route -start_incremental
repair_antennas sg13g2_antennanp -ratio_margin 30
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $out/reports/congestion_antennas.rpt

estimate_parasitics -global_routing
report_pair_stage $out
write_db $out/global_route.odb
write_def $out/global_route.def

# DETAILED ROUTE
set_thread_count $::env(STAGE_ROUTE_THREADS)
detailed_route -output_drc $out/reports/route_drc.rpt -bottom_routing_layer $signal_layer_min \
    -top_routing_layer $signal_layer_max -verbose 1

# ABUTMENT WIRES
# The chain and epoch nets join an output pin of u_l1 to the input pin of u_l5 that it touches,
# so the router leaves them without wire and extraction gives them no parasitics. Each gets a
# wire on the pins' layer from one pin centre to the other, at the layer's width, which stays
# inside the two pins and so adds no metal.
set block [ord::get_db_block]
set abutment_wires 0
foreach net [$block getNets] {
    set pins [$net getITerms]
    if {[llength $pins] != 2 || [llength [$net getBTerms]] || [$net getWire] ne "NULL"} continue
    if {![[[[lindex $pins 0] getInst] getMaster] isBlock] || ![[[[lindex $pins 1] getInst] getMaster] isBlock]} continue
    if {![[[lindex $pins 0] getBBox] intersects [[lindex $pins 1] getBBox]]} continue
    if {![[lindex $pins 0] isOutputSignal]} { set pins [lreverse $pins] }

    set layers {}
    foreach pin $pins {
        foreach mpin [[$pin getMTerm] getMPins] {
            foreach shape [$mpin getGeometry] { lappend layers [[$shape getTechLayer] getName] }
        }
    }
    set layers [lsort -unique $layers]
    if {[llength $layers] != 1} { error "[$net getName]: abutted pins on layers $layers" }
    set layer [[ord::get_db_tech] findLayer $layers]
    set width [$layer getWidth]

    # in line, same height, touching
    set boxes [lmap pin $pins { $pin getBBox }]
    if {[[lindex $boxes 0] xMin] > [[lindex $boxes 1] xMin]} { set boxes [lreverse $boxes] }
    lassign $boxes west east
    if {[$west xMax] != [$east xMin] || [$west yMin] != [$east yMin] || [$west yMax] != [$east yMax]
        || $width > [$west dy] || $width > [$west dx] || $width > [$east dx]} {
        error "[$net getName]: a wire between its abutted pins would leave them"
    }

    set y [expr {([$west yMin] + [$west yMax]) / 2}]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath $layer ROUTED
    foreach pin $pins {
        set box [$pin getBBox]
        $encoder addPoint [expr {([$box xMin] + [$box xMax]) / 2}] $y
        $encoder addITerm $pin
    }
    $encoder end
    incr abutment_wires
}
puts "Abutment wires: $abutment_wires"

write_db $out/route.odb
write_def $out/route.def
