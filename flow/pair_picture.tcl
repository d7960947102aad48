source flow/settings.tcl
set def $::env(PICTURE_DEF)
set out $::env(PICTURE_OUT)

foreach lef [list $tech_lef $cell_lef] { read_lef $lef }
foreach ram $ram_masters { read_lef $kit/sg13g2_sram/lef/$ram.lef }
read_lef $::env(PICTURE_MACRO_LEF)
read_def $def

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# The top straps would cover everything, so TopMetal1 and TopMetal2 are hidden. The macros and
# the ring's hold cells are highlighted, and the close-ups show the north end of the abutment,
# where the clock enters, and the chain inputs at the west end.
set views [list \
    west [list 0 0 [expr {2 * $height}] $height] \
    abutment [list [expr {$width / 2 - 200}] [expr {$height - 100}] [expr {$width / 2 + 200}] $height]]

set pictures {
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Layers/TopMetal1" visible false
    gui::set_display_controls "Layers/TopMetal2" visible false
    gui::set_display_controls "Layers/TopVia1" visible false
    gui::set_display_controls "Layers/TopVia2" visible false
    select -name u_l1 -type Inst -highlight 0
    select -name u_l5 -type Inst -highlight 1
    select -name hold* -type Inst -highlight 2
    gui::fit
    save_image -resolution 2.0 $::out/layout.png
    foreach {name area} $::views {
        save_image -area $area -resolution 0.25 $::out/layout_$name.png
    }
    gui::clear_highlights -1
    gui::set_display_controls "Nets/Power" visible true
    gui::set_display_controls "Nets/Ground" visible true
    gui::set_display_controls "Layers/TopMetal2" visible true
    gui::set_display_controls "Nets/Signal" visible false
    gui::set_display_controls "Nets/Clock" visible false
    save_image -area [dict get $::views west] -resolution 0.25 $::out/grid_west.png
}
gui::show $pictures false
