source flow/settings.tcl
set out $::env(STAGE_OUT)

read_kit
read_db $::env(STAGE_IN)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 and straps on TopMetal1, which also carry the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $top_strap_width -pitch $top_strap_pitch \
    -offset $top_strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAMs bring their supplies up on Metal4 stripes. Metal5 straps cross them and meet
# the TopMetal1 straps of the core grid.
define_pdn_grid -name ram -macro -cells $ram_masters -grid_over_boundary
add_pdn_stripe -grid ram -layer Metal5 -width $ram_strap_width -pitch $ram_strap_pitch \
    -offset [expr {$ram_strap_pitch / 4}]
add_pdn_connect -grid ram -layers {Metal4 Metal5}
add_pdn_connect -grid ram -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $out/pdn.odb
write_def $out/pdn.def
