source flow/settings.tcl
source flow/backend.tcl
set corner $::env(BUDGET_CORNER)
set out $::env(BUDGET_OUT)
file mkdir $out

# DESIGN
define_corners $corner
read_kit
read_verilog $::env(BUDGET_NETLIST)
link_design $::env(BUDGET_TOP)
read_spef $::env(BUDGET_SPEF)

set ::clock_tree_built 1
read_sdc $::env(BUDGET_SDC)
set_propagated_clock [all_clocks]

set report [open $out/budget_$corner.txt w]
proc line {args} {
    puts $::report [format {*}$args]
    puts [format {*}$args]
}

# CLOCK
set flops [rise_arrivals [flop_clock_pins] $corner]
lassign [spread [dict values $flops]] first mean last
line "%-44s %8s %8s %8s" "flip-flop clock arrival (ns)" min mean max
line "%-44s %8.3f %8.3f %8.3f" "all flip-flops ([dict size $flops])" $first $mean $last
dict for {pin time} [rise_arrivals [ram_clock_pins] $corner] {
    line "%-44s %8.3f  lead %.3f" $pin $time [expr {$mean - $time}]
}

# PORT PATHS
# For each group the worst path: the launching or capturing register's clock arrival, the data
# delay between register and pin (clock to output included on the output side), and the slack.
proc path_parts {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set slack [get_property $path slack]
    set arrival [get_property $path arrival]
    set points [get_property $path points]
    set launch_clock 0.0
    foreach point $points {
        set pin [get_property $point pin]
        if {[get_property $pin is_register_clock]} { set launch_clock [get_property $point arrival] }
    }
    list [get_full_name $start] [get_full_name $end] $slack $arrival $launch_clock
}

line ""
line "%-22s %-34s %8s %8s %8s" "outputs" "worst end" "clock" "to pin" "slack"
foreach {group pattern} {out_* {out_valid out_blank out_i[*] out_q[*]} scan_out scan_out[*] \
        cfg_out {cfg_out_data[*] cfg_out_start cfg_out_valid} epoch_out epoch_out[*]} {
    set paths [find_timing_paths -path_delay max -to [get_ports $pattern] -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no timed path to $group" }
    lassign [path_parts [lindex $paths 0]] start end slack arrival clock
    set launch [get_pins -quiet [get_full_name [get_cells -of_objects [get_pins $start]]]/CLK]
    set clock [expr {[llength $launch] ? [get_property $launch arrival_max_rise] : 0.0}]
    line "%-22s %-34s %8.3f %8.3f %8.3f" $group $end $clock [expr {$arrival - $clock}] $slack
}

line ""
line "%-22s %-34s %8s %8s %8s" "inputs" "worst end" "clock" "from pin" "slack"
foreach {group pattern} {smp_* {smp_valid smp_i[*] smp_q[*]} scan_in scan_in[*] \
        cfg_in {cfg_in_data[*] cfg_in_start cfg_in_valid} epoch_in epoch_in[*]} {
    set paths [find_timing_paths -path_delay max -from [get_ports $pattern] -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { error "no timed path from $group" }
    set path [lindex $paths 0]
    set end [get_property $path endpoint]
    set capture [get_pins -quiet [get_full_name [get_cells -of_objects $end]]/CLK]
    set clock [expr {[llength $capture] ? [get_property $capture arrival_max_rise] : 0.0}]
    set input [get_property [lindex [get_property $path points] 0] arrival]
    line "%-22s %-34s %8.3f %8.3f %8.3f" $group [get_full_name $end] $clock \
        [expr {[get_property $path arrival] - $input}] [get_property $path slack]
}

# REGISTER TO REGISTER BY UNIT
# Worst setup slack of the paths that end in each unit, named by the first two levels of the
# endpoint's instance path.
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack] {
    set end [get_property $path endpoint]
    if {[llength [get_ports -quiet [get_full_name $end]]]} continue
    if {[llength [get_ports -quiet [get_full_name [get_property $path startpoint]]]]} continue
    set parts [split [get_full_name [get_cells -of_objects $end]] .]
    set unit [expr {[llength $parts] > 1 ? [regsub -all {\[\d+\]} [join [lrange $parts 0 [expr {[llength $parts] > 2 ? 1 : 0}]] .] {[*]}] : "top level"}]
    if {[dict exists $worst $unit]} continue
    dict set worst $unit [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name $end]]
}
line ""
line "%-34s %8s  %s" "register to register, by unit" slack "worst path"
foreach entry [lsort -real -index 1 [lmap {unit value} $worst { list $unit [lindex $value 0] [lindex $value 1] [lindex $value 2] }]] {
    lassign $entry unit slack start end
    line "%-34s %8.3f  %s -> %s" $unit $slack $start $end
}
close $report
