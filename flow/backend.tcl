# CORNERS
# From the tree on, timing is repaired and reported at the slow and the fast corner together.
set corner_libs(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach ram $ram_masters {
    lappend corner_libs(fast) $kit/sg13g2_sram/lib/${ram}_fast_1p32V_m55C.lib
}
set corners {slow fast}

# The typical corner is for reports and views only, one corner a session.
set corner_libs(typ) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach ram $ram_masters {
    lappend corner_libs(typ) $kit/sg13g2_sram/lib/${ram}_typ_1p20V_25C.lib
}

proc read_corners {} {
    define_corners {*}$::corners
    foreach lef [list $::tech_lef $::cell_lef] { read_lef $lef }
    foreach ram $::ram_masters { read_lef $::kit/sg13g2_sram/lef/$ram.lef }
    foreach corner $::corners {
        foreach lib $::corner_libs($corner) { read_liberty -corner $corner $lib }
    }
}

# WIRE VALUES BY CORNER
# Sign-off extracts with the platform's IHP rules and takes the capacitance 1.12 times at the
# slow corner and 0.88 times at the fast one. The estimates are scaled alike. The platform's
# layer capacitances are averages over small designs, and Metal5, which carries most of the
# long east-west wires here, came out 1.7 times higher in this block's extraction. The layer
# values below were fitted to that extraction, over the nets longer than 20 um.
set corner_capacitance {slow 1.12 fast 0.88}
set fitted_capacitance {Metal2 1.35E-04 Metal3 1.73E-04 Metal4 1.20E-04 Metal5 1.47E-04}
set extraction_rules $platform/IHP_rcx_patterns.rules

proc read_corner_wire_values {} {
    set lines [split [read_file $::platform/setRC.tcl] \n]
    foreach {corner scale} $::corner_capacitance {
        foreach line $lines {
            if {![regexp {^\s*set_(layer|wire)_rc\s} $line]} continue
            set words [regexp -all -inline {\S+} $line]
            set layer [lindex $words [expr {[lsearch -exact $words -layer] + 1}]]
            set at [lsearch -exact $words -capacitance]
            if {$at >= 0} {
                incr at
                set value [lindex $words $at]
                if {[dict exists $::fitted_capacitance $layer]} { set value [dict get $::fitted_capacitance $layer] }
                lset words $at [expr {$value * $scale}]
            }
            {*}$words -corner $corner
        }
    }
}

# EXTRACTION AS SIGN-OFF
# The platform's rules with the vias' resistance of the technology LEF. The stages sourced
# setRC.tcl, which left a tenth of that in the database.
proc extract_as_signoff {} {
    set lef [read_file $::tech_lef]
    regsub -all -line {#.*$} $lef {} lef
    foreach chunk [lrange [split [string map {"\nLAYER " \x01} $lef] \x01] 1 end] {
        if {[regexp {^(\w+)\s+TYPE\s+CUT\s*;.*?\mRESISTANCE\s+([0-9.]+)} $chunk -> layer ohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        }
    }
    if {![info exists ::extraction_corner]} {
        define_process_corner -ext_model_index 0 X
        set ::extraction_corner X
    }
    extract_parasitics -ext_model_file $::extraction_rules
}

proc read_corner_spef {spef} {
    set text [read_file $spef]
    foreach {corner scale} $::corner_capacitance {
        set scaled [file rootname $spef]_$corner.spef
        set channel [open $scaled w]
        puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
        close $channel
        read_spef -corner $corner $scaled
    }
}

# CLOCK ARRIVALS
# Latest rising arrival at each pin, in ns, at one corner.
proc rise_arrivals {pins corner} {
    set found {}
    foreach pin $pins {
        with_output_to_variable text [list report_arrival -scene $corner -digits 4 $pin]
        if {[regexp {\(core_clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
            dict set found [get_full_name $pin] $late
        }
    }
    return $found
}

# Clock pins of the flip-flops, without clock gates and SRAMs
proc flop_clock_pins {} {
    set pins {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match RM_* $master] || [string match sg13g2_*gcp_* $master]} continue
        lappend pins $pin
    }
    return $pins
}

proc ram_clock_pins {} {
    get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "name == A_CLK"
}

# Least, mean and largest of the values
proc spread {values} {
    set sorted [lsort -real $values]
    list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [lindex $sorted end]
}

# STAGE REPORTS
# Timing of both corners, the clock tree and the electrical limits, and a summary for the run log.
proc report_stage {out} {
    file mkdir $out/reports
    set summary [open $out/reports/summary.txt w]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells 0
    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        incr cells
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    puts $summary "cells $cells"
    puts $summary "cell_area_um2 [format %.0f $cell_area]"

    set flops [flop_clock_pins]
    foreach corner $::corners {
        puts $summary "setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max -scene $corner]]"
        puts $summary "setup_tns_${corner}_ns [format %.3f [sta::total_negative_slack -max -scene $corner]]"
        puts $summary "hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -scene $corner]]"
        puts $summary "hold_tns_${corner}_ns [format %.3f [sta::total_negative_slack -min -scene $corner]]"

        set arrivals [rise_arrivals $flops $corner]
        lassign [spread [dict values $arrivals]] first mean last
        puts $summary "clock_latency_${corner}_ns [format {%.3f %.3f %.3f} $first $mean $last]"
        puts $summary "clock_skew_${corner}_ns [format %.3f [expr {$last - $first}]]"
        set ranked [lsort -real -stride 2 -index 1 $arrivals]
        puts $summary "clock_first_${corner} [lrange $ranked 0 1]"
        puts $summary "clock_last_${corner} [lrange $ranked end-1 end]"
        dict for {pin time} [rise_arrivals [ram_clock_pins] $corner] {
            puts $summary "ram_clock_lead_${corner}_ns [format %.3f [expr {$mean - $time}]] $pin"
        }

        report_checks -path_delay max -scene $corner -group_path_count 20 -format end > $out/reports/setup_ends_$corner.txt
        report_checks -path_delay max -scene $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/reports/setup_paths_$corner.txt
        report_checks -path_delay min -scene $corner -group_path_count 20 -format end > $out/reports/hold_ends_$corner.txt
        report_checks -path_delay min -scene $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/reports/hold_paths_$corner.txt
        report_clock_latency -scenes $corner -digits 3 > $out/reports/clock_latency_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.txt
    puts $summary "electrical_violations [llength [regexp -all -inline {VIOLATED} [read_file $out/reports/electrical.txt]]]"
    close $summary
}

proc read_file {name} {
    set channel [open $name]
    set text [read $channel]
    close $channel
    return $text
}

# Gates passed from the clock port to a pin, as the count of the RTL's own gates and of the
# bank gates of synthesis
set gates_behind [dict create]

proc gates_behind {pin} {
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[dict exists $::gates_behind $net]} { return [dict get $::gates_behind $net] }
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]]
    if {![llength $driver]} {
        if {![llength [get_ports -quiet -of_objects [get_nets $net]]]} { error "clock net $net has no driver" }
        set found {0 0}
    } elseif {[string match sg13g2_buf_* [get_property $driver ref_name]]} {
        set found [gates_behind [get_pins -of_objects $driver -filter "direction == input"]]
    } elseif {[string match sg13g2_*gcp_* [get_property $driver ref_name]]} {
        lassign [gates_behind [get_pins [get_full_name $driver]/CLK]] rtl bank
        if {[regexp $::rtl_gate [get_full_name $driver]]} { incr rtl } else { incr bank }
        set found [list $rtl $bank]
    } else {
        error "clock net $net is driven by [get_full_name $driver] ([get_property $driver ref_name])"
    }
    dict set ::gates_behind $net $found
    return $found
}
