source flow/settings.tcl
source flow/backend.tcl

# MACRO VIEWS
set macro_lef $::env(STAGE_MACRO_LEF)
foreach corner $corners {
    set macro_lib($corner) $::env(STAGE_MACRO_LIB_[string toupper $corner])
}

proc read_pair_views {} {
    read_corners
    read_lef $::macro_lef
    foreach corner $::corners { read_liberty -corner $corner $::macro_lib($corner) }
}

proc macro_clock_pins {} {
    get_pins -of_objects [get_cells -filter "ref_name == stap"] -filter "name == core_clk"
}

# ANTENNA DIODES
# The macros' abstracts hide their own wiring, so a diode goes beside every macro input that the
# pair wires to and beside every cell that a macro output drives. Pins that meet at the abutment
# are wired only inside the pins and get none, and nor do the tie cells' short nets.
proc add_macro_diodes {nets prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sg13g2_antennanp]
    set count 0
    foreach net $nets {
        set driver {}
        set macro_inputs {}
        set gates {}
        foreach pin [$net getITerms] {
            set macro [[[$pin getInst] getMaster] isBlock]
            if {[$pin isOutputSignal]} {
                if {$macro} { set driver $pin }
                if {[string match sg13g2_tie* [[[$pin getInst] getMaster] getName]]} { set driver tie }
            } elseif {$macro} {
                lappend macro_inputs $pin
            } else {
                lappend gates $pin
            }
        }
        if {$driver eq "tie"} continue
        if {[llength $macro_inputs] && ![llength $gates] && $driver ne "" && [llength [$net getBTerms]] == 0} continue
        set targets $macro_inputs
        if {$driver ne ""} { lappend targets {*}$gates }
        foreach pin $targets {
            set box [$pin getBBox]
            set diode [odb::dbInst_create $block $master "${prefix}_$count"]
            [$diode findITerm A] connect $net
            $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $diode setPlacementStatus PLACED
            incr count
        }
    }
    puts "Antenna diodes: $count"
    return $count
}

# STAGE REPORTS
# The pair has no registers of its own, so its clock is judged at the macros' clock pins.
proc report_pair_stage {out} {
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

    foreach corner $::corners {
        puts $summary "setup_wns_${corner}_ns [format %.3f [sta::worst_slack -max -scene $corner]]"
        puts $summary "setup_tns_${corner}_ns [format %.3f [sta::total_negative_slack -max -scene $corner]]"
        puts $summary "hold_wns_${corner}_ns [format %.3f [sta::worst_slack -min -scene $corner]]"
        puts $summary "hold_tns_${corner}_ns [format %.3f [sta::total_negative_slack -min -scene $corner]]"
        set arrivals [rise_arrivals [macro_clock_pins] $corner]
        dict for {pin time} $arrivals {
            puts $summary "macro_clock_${corner}_ns [format %.3f $time] $pin"
        }
        set times [dict values $arrivals]
        if {[llength $times] == 2} {
            puts $summary "macro_clock_skew_${corner}_ns [format %.3f [expr {abs([lindex $times 0] - [lindex $times 1])}]]"
        }

        report_checks -path_delay max -scene $corner -group_path_count 20 -format end > $out/reports/setup_ends_$corner.txt
        report_checks -path_delay max -scene $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/reports/setup_paths_$corner.txt
        report_checks -path_delay min -scene $corner -group_path_count 20 -format end > $out/reports/hold_ends_$corner.txt
        report_checks -path_delay min -scene $corner -group_path_count 5 -fields {slew cap fanout} -digits 3 > $out/reports/hold_paths_$corner.txt
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/electrical.txt
    puts $summary "electrical_violations [llength [regexp -all -inline {VIOLATED} [read_file $out/reports/electrical.txt]]]"
    close $summary
}
