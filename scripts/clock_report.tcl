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
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# FLIP-FLOPS
set flop_pins [flop_clock_pins]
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

# LIMITS
set latency_limit $::env(CLOCK_LATENCY_LIMIT_NS)
set skew_limit $::env(CLOCK_SKEW_LIMIT_NS)
set failures {}
if {$last > $latency_limit} { lappend failures [format "insertion delay %.3f ns over %.3f ns" $last $latency_limit] }
if {$skew > $skew_limit} { lappend failures [format "skew %.3f ns over %.3f ns" $skew $skew_limit] }

# TABLE
set channel [open $out/$corner.txt w]
puts $channel "$corner corner, [dict size $flops] flip-flops, [dict size $rams] SRAMs"
puts $channel [format "  %-44s %8s %8s %8s %8s" "flip-flops (ns)" min mean max limit]
puts $channel [format "  %-44s %8.3f %8.3f %8.3f %8.3f" "insertion delay" $first $mean $last $latency_limit]
puts $channel [format "  %-44s %8s %8s %8.3f %8.3f" skew "" "" $skew $skew_limit]
puts $channel [format "  %-44s %8s %8s" "SRAM clock pin (ns)" arrival lead]
dict for {pin time} $rams {
    set lead [expr {$mean - $time}]
    puts $channel [format "  %-44s %8.3f %8.3f" $pin $time $lead]
    if {$lead < 0} { lappend failures [format "%s late by %.3f ns" $pin [expr {-$lead}]] }
}
puts $channel "  result [expr {[llength $failures] ? "fail: [join $failures {; }]" : "pass"}]"
puts $channel ""
close $channel
puts [read_file $out/$corner.txt]
