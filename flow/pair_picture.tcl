source flow/settings.tcl
set def $::env(PICTURE_DEF)
set out $::env(PICTURE_OUT)

foreach lef [list $tech_lef $cell_lef] { read_lef $lef }
foreach ram $ram_masters { read_lef $kit/sg13g2_sram/lef/$ram.lef }
read_lef $::env(PICTURE_MACRO_LEF)
read_def $def

# The die is eight times as wide as it is high, so the ring is shown in close-ups too: the west
# end with the chain inputs, and the middle of the north edge where the clock enters.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set views [list \
    west [list 0 0 [expr {2 * $height}] $height] \
    middle [list [expr {$width / 2 - 300}] [expr {$height - 120}] [expr {$width / 2 + 300}] $height]]

set pictures {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::fit
    save_image -resolution 2.0 $::out/layout.png
    foreach {name area} $::views {
        save_image -area $area -resolution 0.25 $::out/layout_$name.png
    }
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    save_image -area [dict get $::views west] -resolution 0.25 $::out/grid_west.png
}
gui::show $pictures false
