source flow/settings.tcl
source flow/backend.tcl
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
file mkdir $out

# DESIGN
# The final netlist and its extraction at this corner, with that corner's libraries alone
define_corners $corner
read_kit
read_verilog $::env(CLOCK_NETLIST)
link_design $::env(CLOCK_TOP)
read_spef $::env(CLOCK_SPEF)

# CONSTRAINTS
# Port budgets count from the mean flip-flop arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# FLIP-FLOPS
# Spare flip-flops of an ECO have their clock tied off. They are counted and left out.
set flop_pins {}
set tied_flops 0
foreach pin [flop_clock_pins] {
    set driver [get_cells -quiet -of_objects [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
    if {[llength $driver] && [string match sg13g2_tie* [get_property $driver ref_name]]} {
        incr tied_flops
    } else {
        lappend flop_pins $pin
    }
}
set flops [rise_arrivals $flop_pins $corner]
if {[dict size $flops] != [llength $flop_pins]} {
    error "[expr {[llength $flop_pins] - [dict size $flops]}] flip-flops have no rising arrival from core_clk"
}
lassign [spread [dict values $flops]] first mean last
set skew [expr {$last - $first}]

# SRAMS
set ram_pins [ram_clock_pins]
set rams [rise_arrivals $ram_pins $corner]
if {[dict size $rams] != [llength $ram_pins] || ![dict size $rams]} {
    error "[llength $ram_pins] SRAM clock pins but [dict size $rams] rising arrivals from core_clk"
}

# CLOCK BRANCHES
# The bank gates of synthesis are balanced against the rest of their branch by the tree.
set branches {}
dict for {pin time} $flops {
    lassign [gates_behind [get_pins $pin]] rtl bank
    dict lappend branches [list $rtl $bank] $time
}

# PORT REGISTERS
# Flip-flops that take data from an input or give it to an output, with the clock, reset, test,
# scan and ID ports left out
set data_ports {^(smp_|out_|cfg_in_|cfg_out_|epoch_)}

# Clock pins of the flip-flops that own the pins
proc registers_of {pins} {
    set found {}
    foreach pin $pins {
        set clock [get_pins -quiet [get_full_name [get_cells -quiet -of_objects $pin]]/CLK]
        if {[llength $clock] && [dict exists $::flops [get_full_name $clock]]} { dict set found [get_full_name $clock] 1 }
    }
    return [dict keys $found]
}
set inputs [lmap port [all_inputs] { if {![regexp $data_ports [get_name $port]]} continue; set port }]
set outputs [lmap port [all_outputs] { if {![regexp $data_ports [get_name $port]]} continue; set port }]
set input_registers [registers_of [get_fanout -from $inputs -endpoints_only]]
set output_registers [registers_of [get_fanin -to $outputs -startpoints_only]]
if {![llength $input_registers] || ![llength $output_registers]} {
    error "[llength $input_registers] input and [llength $output_registers] output registers found"
}

# CLOCK GATE ENABLES
set enables [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_*gcp_*"] -filter "name == GATE"]
foreach delay {max min} {
    set end [find_timing_paths -path_delay $delay -to $enables -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    if {![llength $end]} { error "no $delay path to a clock gate enable" }
    set enable_slack($delay) [list [get_property $end slack] [get_full_name [get_property $end endpoint]]]
}

# DELAY CELLS
# Synthesis uses no delay cells, so each one and each hold buffer is a hold repair of the
# layout. A transfer from a flip-flop on the free clock to one behind an RTL gate should need none.
set delay_cells [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*"]
foreach cell [get_cells -quiet hold*] { if {[lsearch -exact $delay_cells $cell] < 0} { lappend delay_cells $cell } }
set transfer_cells {}
foreach cell $delay_cells {
    set launch [get_fanin -to [get_pins -of_objects $cell -filter "direction == input"] -startpoints_only]
    set capture [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -endpoints_only]
    set free [llength [lmap pin $launch {
        if {![dict exists $flops [get_full_name $pin]] || [lindex [gates_behind $pin] 0]} continue
        set pin
    }]]
    set gated [llength [lmap pin [registers_of $capture] { if {![lindex [gates_behind [get_pins $pin]] 0]} continue; set pin }]]
    if {$free && $gated} { lappend transfer_cells [get_full_name $cell] }
}

# LIMITS
set latency_limit $::env(CLOCK_LATENCY_LIMIT_NS)
set skew_limit $::env(CLOCK_SKEW_LIMIT_NS)
set failures {}
if {$last > $latency_limit} { lappend failures [format "insertion delay %.3f ns over %.3f ns" $last $latency_limit] }
if {$skew > $skew_limit} { lappend failures [format "skew %.3f ns over %.3f ns" $skew $skew_limit] }

# TABLE
set channel [open $out/$corner.txt w]
puts $channel "$corner corner, [dict size $flops] flip-flops, [dict size $rams] SRAMs, $tied_flops spare flip-flops with a tied clock left out"
puts $channel [format "  %-44s %8s %8s %8s %8s" "flip-flops (ns)" min mean max limit]
puts $channel [format "  %-44s %8.3f %8.3f %8.3f %8.3f" "insertion delay" $first $mean $last $latency_limit]
puts $channel [format "  %-44s %8s %8s %8.3f %8.3f" skew "" "" $skew $skew_limit]
puts $channel [format "  %-44s %8s %8s" "SRAM clock pin (ns)" arrival lead]
dict for {pin time} $rams {
    set lead [expr {$mean - $time}]
    puts $channel [format "  %-44s %8.3f %8.3f" $pin $time $lead]
    if {$lead < 0} { lappend failures [format "%s late by %.3f ns" $pin [expr {-$lead}]] }
}
puts $channel [format "  %-44s %8s %8s %8s %8s" "flip-flops by gates passed (ns)" count min mean max]
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $branches]]] {
    lassign $key rtl bank
    set label [expr {$rtl ? ($bank ? "lane or solver gate and bank gate" : "lane or solver gate") : ($bank ? "free clock, bank gate" : "free clock")}]
    lassign [spread [dict get $branches $key]] least middle most
    puts $channel [format "  %-44s %8d %+8.3f %+8.3f %+8.3f" $label [llength [dict get $branches $key]] \
        [expr {$least - $mean}] [expr {$middle - $mean}] [expr {$most - $mean}]]
}
puts $channel [format "  %-44s %8s %8s %8s %8s" "port registers from the mean (ns)" count min mean max]
foreach {label registers} [list "input side" $input_registers "output side" $output_registers] {
    lassign [spread [lmap pin $registers { dict get $flops $pin }]] least middle most
    puts $channel [format "  %-44s %8d %+8.3f %+8.3f %+8.3f" $label [llength $registers] \
        [expr {$least - $mean}] [expr {$middle - $mean}] [expr {$most - $mean}]]
}
puts $channel [format "  %-44s %8s  %s" "clock gate enables" slack endpoint]
puts $channel [format "  %-44s %8.3f  %s" setup {*}$enable_slack(max)]
puts $channel [format "  %-44s %8.3f  %s" hold {*}$enable_slack(min)]
puts $channel [format "  %-44s %8d" "delay cells and hold buffers" [llength $delay_cells]]
puts $channel [format "  %-44s %8d  %s" "of them from free to gated flip-flops" [llength $transfer_cells] [lrange $transfer_cells 0 3]]
puts $channel "  result [expr {[llength $failures] ? "fail: [join $failures {; }]" : "pass"}]"
puts $channel ""
close $channel
puts [read_file $out/$corner.txt]
