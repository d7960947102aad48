source flow/settings.tcl
source flow/backend.tcl
set corner $::env(FLAT_CORNER)
set views $::env(FLAT_VIEWS)
set block $::env(FLAT_BLOCK)
set out $::env(FLAT_OUT)
file mkdir $out

# DESIGN
# Both instances take the block's final netlist and its parasitics at this corner. The pair has
# no layout yet, so its own nets, the clock net among them, stay ideal wires.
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

# CONSTRAINTS
# Port budgets count from the mean arrival over the registers of both instances, as for the block.
set ::clock_tree_built 1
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
