source flow/pair_settings.tcl
set out $::env(STAGE_OUT)

read_pair_views
read_db $::env(STAGE_IN)

# CONSTRAINTS
# A name that matches nothing is only a warning while the constraints are read, so any
# warning there stops the stage.
tee -variable sdc_messages "read_timing $::env(STAGE_SDC)"
if {[regexp -line {^(\[WARNING|\[ERROR|Warning:|Error:).*$} $sdc_messages message]} {
    error "constraints: $message"
}
read_corner_wire_values

set_routing_layers -signal $signal_layer_min-$signal_layer_max
foreach layer [array names layer_adjustment] {
    set_global_routing_layer_adjustment $layer $layer_adjustment($layer)
}

set block [ord::get_db_block]

# PORT BUFFERS
# Ports under case analysis get no port buffer, so scan_en and test_mode, which switch
# between the modes, get theirs here.
buffer_ports -inputs -outputs
foreach name {scan_en test_mode} {
    set net [[$block findBTerm $name] getNet]
    insert_buffer -buffer_cell sg13g2_buf_4 -net [get_nets [$net getName]] \
        -buffer_name ${name}_port -net_name ${name}_buffered
}

# Each port buffer goes between its port and the macro pin that it serves. Those of the ports
# that reach both macros stay at their port, from where repair strings the wire east and west.
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    set buffer {}
    foreach pin [$net getITerms] {
        if {![[[$pin getInst] getMaster] isBlock]} { set buffer [$pin getInst] }
    }
    if {$buffer eq ""} continue
    set macro_pins {}
    foreach pin [$buffer getITerms] {
        set other [$pin getNet]
        if {$other eq "NULL" || $other eq $net || [$other getSigType] in {POWER GROUND}} continue
        foreach load [$other getITerms] {
            if {[[[$load getInst] getMaster] isBlock]} { lappend macro_pins $load }
        }
    }
    set port [$bterm getBBox]
    set x [expr {([$port xMin] + [$port xMax]) / 2}]
    set y [expr {([$port yMin] + [$port yMax]) / 2}]
    if {[llength $macro_pins] == 1} {
        set pin [[lindex $macro_pins 0] getBBox]
        set x [expr {($x + ([$pin xMin] + [$pin xMax]) / 2) / 2}]
        set y [expr {($y + ([$pin yMin] + [$pin yMax]) / 2) / 2}]
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# TIES
# Each macro's cfg_id pins get their own tie cells beside them.
repair_tie_fanout -separation 1.0

# DIODES
# The clock net gets its diodes once the trunk is built.
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND CLOCK}} continue
    set clock 0
    foreach pin [$net getITerms] {
        if {[[$pin getMTerm] getName] eq "core_clk"} { set clock 1 }
    }
    if {!$clock} { lappend nets $net }
}
add_macro_diodes $nets antenna
global_connect

# LEGALIZE AND REPAIR
detailed_placement
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup
detailed_placement
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_pair_stage $out

# CHECKS
# The raw reset has no input delay and no hold check, only a bound, so its port and the macro
# pins that it reaches are let through where that bound times a path.
set problems {}
tee -variable setup_messages {check_setup -verbose}
set warning ""
foreach line [split $setup_messages "\n"] {
    if {[string match {\[INFO *} $line]} continue
    if {[regexp {^\S} $line]} {
        set warning $line
        if {![regexp {missing set_input_delay|unconstrained endpoints} $warning]} { lappend problems "constraints: $warning" }
    } elseif {[string trim $line] ne ""} {
        set name [string trim $line]
        if {[string match "*missing set_input_delay*" $warning]} {
            set paths [find_timing_paths -from [get_ports $name] -path_delay max]
        } else {
            set paths [find_timing_paths -to [get_pins $name] -path_delay max]
        }
        if {![llength $paths]} { lappend problems "constraints: $name has neither a delay nor a bound" }
    }
}
set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { lappend unplaced [$inst getName] }
}
if {[llength $unplaced]} { lappend problems "[llength $unplaced] cells unplaced, such as [lrange $unplaced 0 4]" }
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
