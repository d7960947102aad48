source flow/pair_settings.tcl
set out $::env(STAGE_OUT)

read_pair_views
read_verilog $::env(STAGE_NETLIST)
link_design $::env(STAGE_TOP)
read_timing $::env(STAGE_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# OUTLINE
# A thin ring round the two macros holds the port buffers, ties, diodes and the clock trunk.
# The ring and the core margins are whole sites and rows, so that the rows start on the die's
# grid and the macros' pins lie on the routing tracks.
set west [$block findInst u_l1]
set east [$block findInst u_l5]
set macro_width [um [[$west getMaster] getWidth]]
set macro_height [um [[$west getMaster] getHeight]]
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [um [$found getWidth]]
        set row_height [um [$found getHeight]]
    }
}
set ring_x 24.0           ;# 50 sites
set ring_y 26.46          ;# 7 rows
set core_margin_x 0.96    ;# 2 sites
set core_margin_y 3.78    ;# 1 row
foreach {length step} [list $ring_x $site_width $ring_y $row_height $core_margin_x $site_width $core_margin_y $row_height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} { error "$length um is not a whole number of $step um" }
}
set die_width [expr {2 * $macro_width + 2 * $ring_x}]
set die_height [expr {$macro_height + 2 * $ring_y}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# MACROS
# Abutted on their long side, so that u_l1's chain and epoch outputs touch u_l5's inputs.
place_macro -macro_name [$west getName] -location [list $ring_x $ring_y] -orientation R0 -exact
place_macro -macro_name [$east getName] -location [list [expr {$ring_x + $macro_width}] $ring_y] -orientation R0 -exact
foreach inst [list $west $east] { $inst setPlacementStatus FIRM }

# The row next to each macro is cut, because its outer rail would lie on the macro's edge and
# the straps of the ring stop short of the macro.
set halo_y 1.0
set halo_x [expr {2 * $site_width}]
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

# PINS
# A port that serves one macro pin sits on the die's edge straight out from it, on the same layer.
# The ports that reach both macros go to the north edge midway between their clock pins, so the
# clock enters where the two branches of its trunk are equal.
set shared {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set macro_pins {}
    foreach pin [$net getITerms] {
        if {[[[$pin getInst] getMaster] isBlock]} { lappend macro_pins $pin }
    }
    if {[llength $macro_pins] != 1} {
        lappend shared [$bterm getName]
        continue
    }
    set pin [lindex $macro_pins 0]
    set box [$pin getBBox]
    set inst [[$pin getInst] getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box yMax] == [$inst yMax]} {
        set location [list $x $die_height]; set layer $pin_layer_vertical
    } elseif {[$box yMin] == [$inst yMin]} {
        set location [list $x 0]; set layer $pin_layer_vertical
    } elseif {[$box xMin] == [$inst xMin]} {
        set location [list 0 $y]; set layer $pin_layer_horizontal
    } elseif {[$box xMax] == [$inst xMax]} {
        set location [list $die_width $y]; set layer $pin_layer_horizontal
    } else {
        error "[$pin getName] [[$pin getMTerm] getName] is not on an edge of its macro"
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -force_to_die_boundary
}

set clock_x {}
foreach inst [list $west $east] {
    set box [[$inst findITerm core_clk] getBBox]
    lappend clock_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}
set middle [expr {([lindex $clock_x 0] + [lindex $clock_x 1]) / 2}]
set order {core_rst_n core_clk scan_en test_mode}
if {[lsort $shared] ne [lsort $order]} { error "ports shared by both macros: $shared" }
set position [expr {$middle - $pin_pitch}]    ;# core_clk, second in the order, on the midpoint
foreach name $order {
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position $die_height] -force_to_die_boundary
    set position [expr {$position + $pin_pitch}]
}

# REPORT
set report [open $out/floorplan.rpt w]
puts $report "die_um [format {%.2f %.2f} $die_width $die_height]"
puts $report "ring_um [format {%.2f %.2f} $ring_x $ring_y]"
puts $report "rows [llength [$block getRows]]"
foreach inst [list $west $east] {
    set box [$inst getBBox]
    puts $report "macro [$inst getName] [$inst getOrient] [format {%.2f %.2f %.2f %.2f} [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]"
}
puts $report "clock_pins_um [format {%.2f %.2f} {*}$clock_x]"
close $report

write_db $out/floorplan.odb
write_def $out/floorplan.def
