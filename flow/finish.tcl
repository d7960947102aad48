source flow/settings.tcl
source flow/backend.tcl
set out $::env(STAGE_OUT)
set top $::env(STAGE_TOP)

read_corners
read_db $::env(STAGE_IN)
set ::clock_tree_built 1
read_timing $::env(STAGE_SDC)
read_corner_wire_values
set_propagated_clock [all_clocks]

# FILL
# Plain fill cells only, because the decap cells break rule M1.b next to the rails. A
# metal-only ECO keeps the fill of its start.
if {![info exists ::env(STAGE_KEEP_FILL)]} {
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
}
global_connect
check_placement -verbose

# CHECKS
file mkdir $out/reports
drt::check_drc -output_file $out/reports/drc.rpt
check_antennas -report_file $out/reports/antennas.rpt

# OUTPUTS
# The DEF is written ahead of extraction, which drops the router's patches.
write_db $out/$top.odb
write_def $out/$top.def
write_verilog $out/$top.v

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $extraction_rules
write_spef $out/$top.spef
read_corner_spef $out/$top.spef
report_stage $out
set summary [open $out/reports/summary.txt a]
puts $summary "drc_markers [llength [regexp -all -inline -line {^violation type} [read_file $out/reports/drc.rpt]]]"
puts $summary "antenna_violations [ant::antenna_violation_count]"
close $summary
