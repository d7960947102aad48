source flow/settings.tcl
source flow/backend.tcl

foreach lib $corner_libs(slow) { read_liberty $lib }
read_db $::env(STAGE_IN)
read_spef $::env(STAGE_SPEF)

# The constraints of one mode as they resolve on the routed macro at the slow corner. The written
# file names every port and reference pin itself, so it reads without the sign-off command's
# own procs.
set ::clock_tree_built 1
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(STAGE_OUT)
