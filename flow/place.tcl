source flow/settings.tcl
set out $::env(STAGE_OUT)

read_kit
read_db $::env(STAGE_IN)

# CONSTRAINTS
# A name that matches nothing is only a warning while the constraints are read, so any
# warning there stops the stage.
tee -variable sdc_messages "read_timing $::env(STAGE_SDC)"
if {[regexp -line {^(\[WARNING|\[ERROR|Warning:|Error:).*$} $sdc_messages message]} {
    error "constraints: $message"
}

set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach layer [array names layer_adjustment] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

# GLOBAL PLACEMENT
# The output registers are held at their pins through the second pass, so that the placer
# lays their fan-in and any repeaters out from there.
global_placement -timing_driven -density $place_density -random_seed $::env(STAGE_SEED)
source flow/lane_columns.tcl
set port_register_patterns {out_* cfg_out_* epoch_out*}
set port_register_status FIRM
source flow/port_registers.tcl
global_placement -incremental -timing_driven -density $place_density -random_seed $::env(STAGE_SEED)
foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} { $inst setPlacementStatus PLACED }
}
set port_register_status PLACED

# SCAN
# The last flop of each chain drives its scan_out pin, which has the outputs' budget in
# function, so it joins them at the pin.
source flow/scan_stitch.tcl
set port_register_patterns {scan_out*}
source flow/port_registers.tcl

# PORTS AND REPAIR
# Ports under case analysis get no port buffer, so scan_en and test_mode, which switch
# between the modes, get theirs here.
estimate_parasitics -placement
buffer_ports -inputs -outputs
# Every other input gets one too where buffer_ports left it out.
set port_count 0
foreach port [[ord::get_db_block] getBTerms] {
    set name [$port getName]
    if {[$port getIoType] ne "INPUT" || $name in {core_clk scan_en test_mode}} continue
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set loads [lmap pin [$net getITerms] { if {[$pin isOutputSignal]} continue; set pin }]
    if {[llength $loads] == 1 && [string match sg13g2_buf_* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
    insert_buffer -buffer_cell sg13g2_buf_2 -net [get_nets [$net getName]] \
        -buffer_name input_port_$port_count -net_name input_port_$port_count
    incr port_count
}
puts "Ports: $port_count inputs buffered after buffer_ports"

# The repairs may take an input's buffer out, and sign-off wants one at every switching port. A
# buffer of size 4 also keeps the timing models' input arcs within 50 ps of the netlist at the
# steepest input slews, which the smallest missed by up to 77 ps on the long chain inputs.
foreach port [[ord::get_db_block] getBTerms] {
    if {[$port getIoType] ne "INPUT" || [$port getName] in {core_clk scan_en test_mode}} continue
    foreach pin [[$port getNet] getITerms] {
        if {[$pin isOutputSignal]} continue
        set inst [$pin getInst]
        if {[[$inst getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} { replace_cell [get_cells [$inst getName]] sg13g2_buf_4 }
        $inst setDoNotTouch 1
    }
    # The buffer stands at its pin, and the pin's own net is held. Synthesis had buffered the
    # epoch inputs already, and placement put those buffers half way across the strip beside
    # their loads (run r22), so that the pins carried 0.27 to 0.36 pF of wire: more than the
    # neighbour's epoch_out drivers may take at the abutment, and input arcs that the timing
    # models could not follow at the steepest slews.
    set core [[ord::get_db_block] getCoreArea]
    set box [$port getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 4000)}]
    foreach pin [[$port getNet] getITerms] {
        if {[$pin isOutputSignal]} continue
        [$pin getInst] setLocation $x $y
        [$pin getInst] setPlacementStatus PLACED
    }
    [$port getNet] setDoNotTouch 1
}
foreach name {scan_en test_mode} {
    set net [[[ord::get_db_block] findBTerm $name] getNet]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -buffer_name ${name}_port -net_name ${name}_buffered
}

# RESET AND SCAN ENABLE TREES
source flow/signal_trees.tcl

repair_tie_fanout -separation 1.0
repair_design -case_ports
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring

# SPARE CELLS
source flow/spares.tcl

# REPORTS
estimate_parasitics -placement
file mkdir $out/reports
report_worst_slack -max -digits 3 > $out/reports/wns.txt
report_tns -digits 3 > $out/reports/tns.txt
report_checks -path_delay max -group_path_count 20 -format end > $out/reports/setup_ends.txt
report_checks -path_delay max -path_group core_clk -group_path_count 20 -format summary > $out/reports/setup_worst.txt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/reports/setup_paths.txt
report_checks -path_delay min -group_path_count 10 -format end > $out/reports/hold_ends.txt
report_checks -path_delay min -path_group core_clk -group_path_count 20 -format summary > $out/reports/hold_worst.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.txt

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cells 0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core [$block getCoreArea]
set summary [open $out/reports/summary.txt w]
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.0f $cell_area]"
puts $summary "core_um [format {%.2f %.2f} [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]"
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
close $summary

# CHECKS
# Every fault is listed, and the stage ends before it writes its results.
set problems {}
if {[catch {check_placement -verbose}]} {
    lappend problems "placement is not legal"
}

# Inputs without a delay are allowed only where an exception bounds their paths, and
# unclocked flops only among the spares, whose clocks are tied off.
tee -variable setup_messages {check_setup -verbose}
set warning ""
foreach line [split $setup_messages "\n"] {
    if {[string match {\[INFO *} $line]} continue
    if {[regexp {^\S} $line]} {
        set warning $line
        if {![string match "*missing set_input_delay*" $warning] && ![string match "*unclocked register/latch pins*" $warning]} {
            lappend problems "constraints: $warning"
        }
    } elseif {[string match "*unclocked register/latch pins*" $warning] && [string trim $line] ne ""} {
        if {![string match spare_* [string trim $line]]} { lappend problems "constraints: [string trim $line] is unclocked" }
    } elseif {[string match "*missing set_input_delay*" $warning] && [string trim $line] ne ""} {
        set port [string trim $line]
        if {![llength [find_timing_paths -from [get_ports $port] -path_delay max]]} {
            lappend problems "constraints: input $port has neither a delay nor a bound"
        }
    }
}

# SRAMs fixed, inside the core and on the rows' grid
set site [[lindex [$block getRows] 0] getSite]
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [$inst getLocation] x y
    if {![$inst isFixed]} { lappend problems "macro $name is not fixed" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro $name lies outside the core"
    }
    if {($x - [$core xMin]) % [$site getWidth] || ($y - [$core yMin]) % [$site getHeight] || $x % $grid || $y % $grid} {
        lappend problems "macro $name at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] um is off the grid of sites and rows"
    }
}

# Supply pins of every cell and SRAM on the supply nets
set unsupplied {}
foreach inst [$block getInsts] {
    foreach pin [$inst getITerms] {
        set type [$pin getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$pin getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend unsupplied "[$inst getName]/[[$pin getMTerm] getName]"
        }
    }
}
if {[llength $unsupplied]} {
    lappend problems "[llength $unsupplied] supply pins unconnected, such as [lrange $unsupplied 0 4]"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net}]} { lappend problems "supply net $net is not connected throughout" }
}

foreach problem $problems { puts "Check failed: $problem" }
if {[llength $problems]} {
    error "[llength $problems] checks of the placement failed"
}

write_db $out/place.odb
write_def $out/place.def
write_verilog $out/[$block getName].v
