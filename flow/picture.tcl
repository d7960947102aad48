source flow/settings.tcl
set def $::env(PICTURE_DEF)
set out $::env(PICTURE_OUT)

foreach lef [list $tech_lef $cell_lef] { read_lef $lef }
foreach ram $ram_masters { read_lef $kit/sg13g2_sram/lef/$ram.lef }
read_def $def

# A global route of the placed cells gives the congestion map.
set congestion [expr {[info exists ::env(PICTURE_ROUTE)] && $::env(PICTURE_ROUTE)}]
if {$congestion} {
    set_thread_count 4
    set_routing_layers -signal $signal_layer_min-$signal_layer_max
    foreach layer [array names layer_adjustment] {
        set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
    }
    global_route -allow_congestion -congestion_report_file $out/congestion.rpt
}

set pictures {
    gui::fit
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -resolution 1.0 $::out/layout.png
    gui::set_display_controls "Nets/*" visible false
    foreach lane {0 1 2 3} {
        select -name "*lane??${lane}??.*" -type Inst -highlight $lane
    }
    save_image -resolution 1.0 $::out/lanes.png
    gui::clear_highlights -1
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible false
    gui::set_heatmap Placement GridX 20
    gui::set_heatmap Placement GridY 20
    gui::set_heatmap Placement rebuild
    gui::set_heatmap Placement ShowLegend 1
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    save_image -resolution 1.0 $::out/density.png
    gui::set_display_controls "Heat Maps/Placement Density" visible false
    if {$::congestion} {
        gui::set_heatmap Routing GridX 20
        gui::set_heatmap Routing GridY 20
        gui::set_heatmap Routing rebuild
        gui::set_heatmap Routing ShowLegend 1
        gui::set_display_controls "Heat Maps/Routing Congestion" visible true
        save_image -resolution 1.0 $::out/congestion.png
    }
}
gui::show $pictures false
