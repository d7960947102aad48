source flow/pair_settings.tcl
set out $::env(STAGE_OUT)

read_pair_views
read_db $::env(STAGE_IN)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RING GRID
# Rails on Metal1 in the ring's rows, TopMetal1 straps in the ring, and TopMetal2 straps over
# the whole die, which carry the pair's supply pins. TopMetal1 straps are cut where they meet a
# macro, whose abstract closes that layer, so over the macros only TopMetal2 remains.
set ring_strap_width 2.2
set ring_strap_pitch 50.4
set ring_strap_spacing 4.0
set ring_strap_offset 5.0
set pair_strap_width 3.6
set pair_strap_pitch 25.2
set pair_strap_offset 1.26
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $ring_strap_width -pitch $ring_strap_pitch \
    -spacing $ring_strap_spacing -offset $ring_strap_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $pair_strap_width -pitch $pair_strap_pitch \
    -offset $pair_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# MACRO GRID
# Each macro brings its supply up on TopMetal1 straps, which the TopMetal2 straps cross.
define_pdn_grid -name macros -macro -cells stap -grid_over_boundary
add_pdn_connect -grid macros -layers {TopMetal1 TopMetal2}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
write_def $out/pdn.def
