source flow/settings.tcl
set def $::env(PICTURE_DEF)
set out $::env(PICTURE_OUT)

foreach lef [list $tech_lef $cell_lef] { read_lef $lef }
foreach ram $ram_masters { read_lef $kit/sg13g2_sram/lef/$ram.lef }
read_def $def

# Spares that the patch took, and the nets it added
set channel [open $::env(PICTURE_MARK)]
set used {}
foreach line [split [string trim [read $channel]] "\n"] { lappend used [lindex $line 0] }
close $channel

set pictures {
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/StdCells/*" visible true
    foreach name $::used {
        select -name $name -type Inst -highlight 1
    }
    select -name "eco_*" -type Net -highlight 1
    save_image -resolution 1.6 $::out/eco.png
}
gui::show $pictures false
