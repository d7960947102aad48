source flow/settings.tcl
set out $::env(STAGE_OUT)

read_kit
read_verilog $::env(STAGE_NETLIST)
link_design $::env(STAGE_TOP)
read_timing $::env(STAGE_SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }
proc snap {value step} { expr {round($value / $step) * $step} }

# SRAMS BY ROLE
# The delay lines are told apart by the lane index in their names.
set lane_rams {}
set mask_rams {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $delay_ram} {
        if {![regexp {lane\W*([0-3])\W} [$inst getName] -> lane]} {
            error "no lane index in [$inst getName]"
        }
        dict set lane_rams $lane $inst
    } elseif {$master eq $mask_ram} {
        lappend mask_rams $inst
    }
}
if {[dict size $lane_rams] != 4 || [llength $mask_rams] != 1} {
    error "expected four $delay_ram and one $mask_ram"
}
set mask_inst [lindex $mask_rams 0]
set ram_row [list [dict get $lane_rams 0] [dict get $lane_rams 1] $mask_inst [dict get $lane_rams 2] [dict get $lane_rams 3]]

# CELL AREA
set cell_area 0.0
set ram_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set ram_area [expr {$ram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [um [$found getWidth]]
        set row_height [um [$found getHeight]]
    }
}
set delay_master [[dict get $lane_rams 0] getMaster]
set ram_width [um [$delay_master getWidth]]
set ram_height [um [$delay_master getHeight]]
set mask_width [um [[$mask_inst getMaster] getWidth]]
set centre_width [expr {$mask_width + 2 * $mask_channel}]

set core_area [expr {($cell_area + $ram_area) / $core_utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]

# Each lane column must hold its delay line and the keep-out on both sides.
set least_width [expr {4 * ($ram_width + 2 * $ram_halo_x) + $centre_width}]
if {$core_width < $least_width} {
    puts "Floorplan: width raised from [format %.1f $core_width] to [format %.1f $least_width] um for the SRAM row"
    set core_width $least_width
}
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_width / $aspect_ratio / $row_height) * $row_height}]

lassign $frozen_core frozen_width frozen_height
if {$core_width > $frozen_width + 0.001 || $core_height > $frozen_height + 0.001} {
    error "core of [format {%.2f x %.2f} $core_width $core_height] um does not fit the frozen outline"
}
puts [format "Floorplan: %.2f x %.2f um at the starting utilization, %.2f x %.2f um frozen" \
    $core_width $core_height $frozen_width $frozen_height]
set core_width $frozen_width
set core_height $frozen_height
set die_width [expr {$core_width + 2 * $core_margin_x}]
set die_height [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1
make_tracks TopMetal2

# COLUMNS
set lane_width [expr {($core_width - $centre_width) / 4.0}]
set left $core_margin_x
foreach column {0 1 centre 2 3} {
    set width [expr {$column eq "centre" ? $centre_width : $lane_width}]
    set column_left($column) $left
    set column_right($column) [expr {$left + $width}]
    set left $column_right($column)
}

# SRAM ROW
# Mirrored about x, so that the pins on their lower edge face the logic above.
set ram_y $core_margin_y
foreach lane {0 1 2 3} {
    set inst [dict get $lane_rams $lane]
    set x [snap [expr {$column_left($lane) + ($lane_width - $ram_width) / 2}] $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $ram_y] -orientation MX -exact
    $inst setPlacementStatus FIRM
}
set x [snap [expr {$column_left(centre) + $mask_channel}] $site_width]
place_macro -macro_name [$mask_inst getName] -location [list $x $ram_y] -orientation MX -exact
$mask_inst setPlacementStatus FIRM

cut_rows -halo_width_x $ram_halo_x -halo_width_y $ram_halo_y

# PINS
proc pin_row {names edge from to} {
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set position [expr {$from + $step / 2}]
    foreach name $names {
        switch $edge {
            north { set location [list $position $::die_height]; set layer $::pin_layer_vertical }
            south { set location [list $position 0]; set layer $::pin_layer_vertical }
            west  { set location [list 0 $position]; set layer $::pin_layer_horizontal }
            east  { set location [list $::die_width $position]; set layer $::pin_layer_horizontal }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}
proc bus {name width {from 0}} {
    set bits {}
    for {set bit $from} {$bit < $from + $width} {incr bit} { lappend bits "$name\[$bit\]" }
    return $bits
}
proc centred {middle count pitch} {
    set half [expr {$count * $pitch / 2.0}]
    list [expr {$middle - $half}] [expr {$middle + $half}]
}

# Samples of element e above lane e
foreach lane {0 1 2 3} {
    set names [concat [bus smp_i 12 [expr {12 * $lane}]] [bus smp_q 12 [expr {12 * $lane}]]]
    set middle [expr {($column_left($lane) + $column_right($lane)) / 2}]
    pin_row $names north {*}[centred $middle [llength $names] $pin_pitch]
}

# Clock, reset, valid, ID and scan controls at the north centre
set names [concat [bus scan_in 4] [bus cfg_id 4] core_rst_n core_clk smp_valid scan_en test_mode [bus scan_in 4 4]]
set middle [expr {($column_left(centre) + $column_right(centre)) / 2}]
pin_row $names north {*}[centred $middle [llength $names] $pin_pitch]

# Output in the channels beside the mask SRAM, scan outputs in the gaps of the SRAM row
set ram_edges {}
foreach inst $ram_row {
    set box [$inst getBBox]
    lappend ram_edges [list [um [$box xMin]] [um [$box xMax]]]
}
set gaps {}
for {set index 0} {$index < 4} {incr index} {
    set west [lindex $ram_edges $index 1]
    set east [lindex $ram_edges [expr {$index + 1}] 0]
    lappend gaps [list [expr {$west + $ram_halo_x}] [expr {$east - $ram_halo_x}]]
}
lassign [lindex $gaps 1] west east
pin_row [concat [bus scan_out 2 2] [bus out_i 16] out_valid] south $west $east
lassign [lindex $gaps 2] west east
pin_row [concat out_blank [bus out_q 16] [bus scan_out 2 4]] south $west $east
lassign [lindex $gaps 0] west east
pin_row [bus scan_out 2 0] south {*}[centred [expr {($west + $east) / 2}] 2 $pin_pitch]
lassign [lindex $gaps 3] west east
pin_row [bus scan_out 2 6] south {*}[centred [expr {($west + $east) / 2}] 2 $pin_pitch]

# Chain and epoch, west in and east out at the same heights, so that instances abut
set chain_in [concat [bus cfg_in_data 8] cfg_in_start cfg_in_valid [bus epoch_in 32]]
set chain_out [concat [bus cfg_out_data 8] cfg_out_start cfg_out_valid [bus epoch_out 32]]
set middle [expr {($ram_y + $ram_height + $core_margin_y + $core_height) / 2}]
set span [centred $middle [llength $chain_in] $chain_pin_pitch]
pin_row $chain_in west {*}$span
pin_row $chain_out east {*}$span

# REPORT
set placeable [expr {$core_width * $core_height - $ram_area}]
set report [open $out/floorplan.rpt w]
puts $report "die_um [format {%.2f %.2f} $die_width $die_height]"
puts $report "core_um [format {%.2f %.2f} $core_width $core_height]"
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "ram_area_um2 [format %.1f $ram_area]"
puts $report "utilization [format %.4f [expr {($cell_area + $ram_area) / ($core_width * $core_height)}]]"
foreach column {0 1 centre 2 3} {
    puts $report "column $column [format {%.2f %.2f} $column_left($column) $column_right($column)]"
}
foreach inst $ram_row {
    set box [$inst getBBox]
    puts $report "ram [$inst getName] [$inst getOrient] [format {%.2f %.2f %.2f %.2f} [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]"
}
close $report

write_db $out/floorplan.odb
write_def $out/floorplan.def
