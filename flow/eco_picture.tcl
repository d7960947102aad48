source flow/settings.tcl
set def $::env(PICTURE_DEF)
set out $::env(PICTURE_OUT)

foreach lef [list $tech_lef $cell_lef] { read_lef $lef }
foreach ram $ram_masters { read_lef $kit/sg13g2_sram/lef/$ram.lef }
read_def $def

# Cells of the patch, which the placement stage lists, and the spare clusters
set channel [open $::env(PICTURE_MARK)]
set patch [split [string trim [read $channel]] "\n"]
close $channel

set pictures {
    gui::fit
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Shape Types/Routing/*" visible false
    foreach name $::patch {
        select -name $name -type Inst -highlight 0
    }
    select -name "spare_*" -type Inst -highlight 2
    save_image -resolution 1.6 $::out/eco.png
}
gui::show $pictures false
