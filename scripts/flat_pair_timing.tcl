source flow/settings.tcl
source flow/backend.tcl
set corner $::env(FLAT_CORNER)
set views $::env(FLAT_VIEWS)
set block $::env(FLAT_BLOCK)
set out $::env(FLAT_OUT)
file mkdir $out

# DESIGN
# Both instances take the block's final netlist and its parasitics at this corner. The pair's own
# nets, its clock trunk among them, take the pair's parasitics where its layout is given, and
# stay ideal wires before that.
foreach lef [list $tech_lef $cell_lef] { read_lef $lef }
foreach ram $ram_masters { read_lef $kit/sg13g2_sram/lef/$ram.lef }
define_corners $corner
foreach lib $corner_libs($corner) { read_liberty $lib }
read_verilog $views/$block.v
read_verilog $::env(FLAT_NETLIST)
link_design -hier $::env(FLAT_TOP)
set instances $::env(FLAT_INSTANCES)
foreach instance $instances {
    read_spef -path $instance $views/${block}_$corner.spef
}
if {[info exists ::env(FLAT_SPEF)] && $::env(FLAT_SPEF) ne ""} {
    read_spef $::env(FLAT_SPEF)
}

# CONSTRAINTS
# The pair has no registers of its own, so its port budgets count from its clock port, as sign-off
# reads them with the instances as timing models.
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# PATHS ACROSS THE ABUTMENT
# The chain and epoch outputs of the west instance feed the inputs of the east one.
set west $::env(FLAT_WEST)
set links [get_pins [list $west/cfg_out_* $west/epoch_out*]]

# REPORTS
set summary [open $out/summary_$corner.txt w]
set failed 0
foreach {check side} {setup max hold min} {
    set worst [sta::worst_slack -$side]
    set total [sta::total_negative_slack -$side]
    with_output_to_variable ends {
        report_checks -path_delay $side -through $links -group_path_count 1000 -endpoint_path_count 1 -format end -digits 3
    }
    set across {}
    foreach line [split $ends \n] {
        if {[regexp {^\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} { lappend across $slack }
    }
    set worst_across [expr {[llength $across] ? [tcl::mathfunc::min {*}$across] : "none"}]
    puts $summary [format "%s_wns_%s_ns %.3f" $check $corner $worst]
    puts $summary [format "%s_tns_%s_ns %.3f" $check $corner $total]
    puts $summary "${check}_abutment_${corner}_ns $worst_across over [llength $across] endpoints"
    if {$worst < 0} { set failed 1 }

    report_checks -path_delay $side -group_path_count 5 -fields {slew cap} -digits 3 > $out/${check}_paths_$corner.txt
    report_checks -path_delay $side -group_path_count 50 -format end > $out/${check}_ends_$corner.txt
    report_checks -path_delay $side -through $links -group_path_count 3 -fields {slew cap} -digits 3 > $out/${check}_abutment_paths_$corner.txt
    set channel [open $out/${check}_abutment_ends_$corner.txt w]
    puts $channel $ends
    close $channel
}

# PORT GROUPS
# Worst setup slack of each group of the pair's ports, the figures that its budgets are read by
foreach {group direction pattern} {out to {l*_out_*} scan_out to {l*_scan_out*} cfg_out to {cfg_out_*} \
        epoch_out to {epoch_out*} samples from {l*_smp_*} cfg_in from {cfg_in_*} epoch_in from {epoch_in*}} {
    set paths [find_timing_paths -path_delay max -$direction [get_ports $pattern] -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no timed path $direction $pattern" }
    puts $summary [format "setup_%s_%s_ns %.3f" $group $corner [get_property [lindex $paths 0] slack]]
}

# CLOCK ARRIVALS BY INSTANCE
# Registers of each instance, without its clock gates and SRAMs, as in the block's own reports
set flops [flop_clock_pins]
foreach instance $instances {
    set own [lsearch -all -inline -glob [lmap pin $flops { get_full_name $pin }] $instance/*]
    lassign [spread [dict values [rise_arrivals [get_pins $own] $corner]]] first mean last
    puts $summary [format "clock_latency_%s_%s_ns %.3f %.3f %.3f" $instance $corner $first $mean $last]
}
close $summary
puts [read_file $out/summary_$corner.txt]
if {$failed} { error "negative slack at the $corner corner" }
