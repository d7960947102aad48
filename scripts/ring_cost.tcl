source flow/pair_settings.tcl
set out $::env(RING_OUT)
file mkdir $out

# DESIGN
# The pair's final layout, with both corners of the macro's views, its extraction and the
# function constraints
read_pair_views
read_db $::env(RING_DATABASE)
read_sdc $::env(RING_SDC)
set_propagated_clock [all_clocks]
read_corner_spef $::env(RING_SPEF)

# HOLD CELLS
# Delay cells come only from hold repair, and its buffers are named after it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names {}
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match sg13g2_dlygate* [$master getName]] && ![string match hold* [$inst getName]]} continue
    lappend names [$inst getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {![llength $names]} { error "no hold cells found in $::env(RING_DATABASE)" }
set cells [get_cells $names]

# POWER
# Every input toggles once in six cycles, the rate of the samples.
set_power_activity -input -activity [expr {1.0 / 6}]
with_output_to_variable total_text { report_power -scene slow }
with_output_to_variable ring_text [list report_power -scene slow -instances $cells]

proc total_power {text} {
    foreach line [split $text \n] {
        if {[regexp {^\s*Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} { return $total }
    }
    error "no total in the power report"
}

# The report by instance has a row for each and no total.
proc instance_power {text count} {
    set sum 0.0
    set rows 0
    foreach line [split $text \n] {
        if {[regexp {^\s*([-+.0-9e]+)\s+([-+.0-9e]+)\s+([-+.0-9e]+)\s+([-+.0-9e]+)\s+\S+\s*$} $line -> internal switching leakage total]} {
            set sum [expr {$sum + $total}]
            incr rows
        }
    }
    if {$rows != $count} { error "the power report has $rows rows for $count hold cells" }
    return $sum
}

# SETUP TAKEN
# Delay of the hold cells on the longest path from each input, at the slow corner
set taken {}
set worst_slack ""
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in {core_clk core_rst_n scan_en test_mode}} continue
    set paths [find_timing_paths -from $port -path_delay max -scene slow -group_path_count 1]
    if {![llength $paths]} continue
    set path [lindex $paths 0]
    with_output_to_variable text [list report_checks -from $port -path_delay max -scene slow -digits 4]
    set delay 0.0
    foreach line [split $text \n] {
        if {[regexp {^\s*([-0-9.]+)\s+[-0-9.]+\s+[v^]\s+(\S+)/X\s+\(sg13g2_dlygate} $line -> step instance]} {
            set delay [expr {$delay + $step}]
        }
    }
    lappend taken $delay
    set slack [get_property $path slack]
    if {$worst_slack eq "" || $slack < $worst_slack} { set worst_slack $slack }
}

set channel [open $out/ring_cost.txt w]
puts $channel [format "hold cells          %d" [llength $names]]
puts $channel [format "hold cell area      %.0f um2" $area]
puts $channel [format "hold cell power     %.3f mW of %.3f mW in the pair's own cells (slow, inputs at 1/6)" \
    [expr {[instance_power $ring_text [llength $names]] * 1e3}] [expr {[total_power $total_text] * 1e3}]]
puts $channel [format "setup taken         %.3f ns most, %.3f ns mean, on the longest path of each of %d inputs (slow)" \
    [tcl::mathfunc::max {*}$taken] [expr {[tcl::mathop::+ {*}$taken] / [llength $taken]}] [llength $taken]]
puts $channel [format "input setup slack   %.3f ns worst (slow)" $worst_slack]
close $channel
puts [read_file $out/ring_cost.txt]
