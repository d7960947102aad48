source flow/settings.tcl
source flow/backend.tcl
set out $::env(STAGE_OUT)
set top $::env(STAGE_TOP)
set corner $::env(STAGE_CORNER)

# CORNER
# One corner a session: with several loaded, every model takes the slow corner's clock-to-output.
foreach lib $corner_libs($corner) { read_liberty $lib }
read_db $::env(STAGE_IN)

# PARASITICS
extract_as_signoff
write_spef $out/${top}_$corner.raw

# The rules are nominal, so the slow and fast corners take the capacitance as sign-off scales it.
set scale [dict get [dict merge {typ 1.0} $corner_capacitance] $corner]
set text [read_file $out/${top}_$corner.raw]
file delete $out/${top}_$corner.raw
set channel [open $out/${top}_$corner.spef w]
puts -nonewline $channel [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
close $channel
unset text
read_spef $out/${top}_$corner.spef

# TIMING MODEL
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib

# ABSTRACT AND NETLIST
# Written once, from the slow session. The abstract blocks every layer that the block uses, pins
# aside, and keeps the antenna values of the pins.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out/$top.lef
    write_verilog -remove_cells [get_lib_cells sg13g2_fill_*] $out/$top.v
}
