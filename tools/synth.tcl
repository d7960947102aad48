set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# LIBRARIES
# Standard cells first, since the first library sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach ram $::env(SYNTH_MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
}

# The LEFs give real wire values in place of the library's wire load model.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach ram $::env(SYNTH_MACROS) {
    read_lef $kit/sg13g2_sram/lef/$ram.lef
}

set_dont_use $::env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}
set_thread_count $::env(SYNTH_THREADS)

# SOURCES
set fh [open $::env(SYNTH_FILE_LIST)]
set files [lsearch -all -inline -not -regexp [split [read $fh] "\n"] {^\s*(#.*)?$}]
close $fh
# A hardened block below the top stays a black box, kept by its ports.
set boxes {}
foreach box [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}] {
    lappend boxes -blackbox $box
}
set parameters {}
if {$::env(SYNTH_TAPS) ne ""} {
    lappend parameters -parameter TAPS=$::env(SYNTH_TAPS)
}
# A report of size by unit keeps every module.
if {[info exists ::env(SYNTH_KEEP_HIERARCHY)] && $::env(SYNTH_KEEP_HIERARCHY)} {
    set_keep_hierarchy -all
}
read_rtl -top $top {*}$parameters -language 1800-2017 {*}$boxes $files

# REGISTERS
# Registers keep their names and stored polarity, and none is dropped for being constant
# or equal to another, so the layout and the RTL checks see the registers of the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set ::gating_synthesis 1
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Gates placed by hand stay, also one whose enable is always on.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# CLOCK GATES
# Register banks that share an enable get the kit's gate with a test enable, which the scan
# swap ties to scan_en. A gate drives up to 32 flops through a small tree of its own.
# Registers of SYNTH_GATE_EXCEPT keep their enable multiplexers, so that the layout can clock
# them on a tap of its own choosing.
set gate_except {}
if {[info exists ::env(SYNTH_GATE_EXCEPT)] && [string trim $::env(SYNTH_GATE_EXCEPT)] ne ""} {
    set gate_except [list -except $::env(SYNTH_GATE_EXCEPT)]
}
set_clock_gating -cells sg13g2_slgcp_1 -min_bits $::env(SYNTH_GATE_MIN_BITS) -max_bits $::env(SYNTH_GATE_MAX_BITS) {*}$gate_except

# BUILD
file mkdir $out/reports
synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages
write_hints $out/hints

report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cell_usage.txt
report_design_area > $out/reports/area.txt
report_estimate -path_count 20 > $out/reports/estimate.txt
report_checks -path_count 10 > $out/reports/checks.txt
report_memories > $out/reports/memories.txt
write_register_record $out/reports/registers.txt
write_netlist $out/$top.v
