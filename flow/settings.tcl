# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The standard cells' views are the flow platform's, which sign-off reads too.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set ram_masters {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set delay_ram RM_IHPSG13_1P_256x32_c2_bm_bist
set mask_ram RM_IHPSG13_1P_256x16_c2_bm_bist
set site CoreSite
set corner slow
set corner_libs(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach ram $ram_masters {
    lappend corner_libs(slow) $kit/sg13g2_sram/lib/${ram}_slow_1p08V_125C.lib
}

set dont_use {
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_fill_* sg13g2_decap_* sg13g2_ebufn_* sg13g2_einvn_*
    sg13g2_dlh* sg13g2_dll*
}

proc read_kit {} {
    foreach lef [list $::tech_lef $::cell_lef] { read_lef $lef }
    foreach ram $::ram_masters { read_lef $::kit/sg13g2_sram/lef/$ram.lef }
    foreach lib $::corner_libs($::corner) { read_liberty $lib }
}

# Once the tree is built, the stages also read the pair's budgets on the macro's outputs.
set tree_sdc constraints/stap_tree.sdc

proc read_timing {sdc} {
    read_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} { read_sdc $::tree_sdc }
    source $::platform/setRC.tcl
    set_dont_use $::dont_use
}

# FLOORPLAN
# Utilization counts the synthesized cells and the SRAMs over the core.
set core_utilization 0.53
set aspect_ratio 4.0
# Release 1.0's core, which its abstract and the chips built on it fix. The core that the
# utilization gives may be smaller, never larger.
set frozen_core {2586.72 650.16}
# Core margins and SRAM halos are 10 sites wide and 2 rows high
set core_margin_x 4.8
set core_margin_y 7.56
set mask_channel 100.0
set ram_halo_x 4.8
set ram_halo_y 7.56

# Column edges in database units, west to east (lane 0, lane 1, centre, lane 2, lane 3).
# The centre is the mask SRAM with a channel on each side, and two lanes share each side.
proc column_edges {block} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $::mask_ram} { set mask [$inst getBBox] }
    }
    set core [$block getCoreArea]
    set channel [expr {round($::mask_channel * [$block getDbUnitsPerMicron])}]
    set centre_left [expr {[$mask xMin] - $channel}]
    set centre_right [expr {[$mask xMax] + $channel}]
    set west [expr {($centre_left - [$core xMin]) / 2}]
    set east [expr {([$core xMax] - $centre_right) / 2}]
    list [$core xMin] [expr {[$core xMin] + $west}] $centre_left \
        $centre_right [expr {$centre_right + $east}] [$core xMax]
}

# Routing tracks on the cells' own grid
set track_pitch_x 0.48
set track_pitch_y 0.42

# PINS
set pin_layer_vertical Metal4
set pin_layer_horizontal Metal3
set pin_pitch 2.52
set chain_pin_pitch 2.52

# GRID
set rail_width 0.44
set ram_strap_width 2.2
set ram_strap_pitch 12.0
set top_strap_width 2.2
set top_strap_pitch 50.4
set top_strap_offset 12.6

# CLOCK GATES
# The RTL's own gates, one for each lane and the solver's. Every other gate is a bank gate of
# synthesis.
set rtl_gate {^(g_lane\[\d+\]\.u_lane\.u_clock_gate|u_solver\.u_gate)\.u_gate$}

# SCAN
set scan_chains 8
set scan_exclude {{^u_rst_sync\.}}
array set scan_twin {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1  sg13g2_sdfrbp_1
    sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

# ROUTING
# Metal1 carries only the rails and the cells' own pins.
set signal_layer_min Metal2
set signal_layer_max Metal5
array set layer_adjustment {
    Metal2 0.65
    Metal3 0.5
    Metal4 0.15
    Metal5 0.15
}

# PLACEMENT
set place_density 0.62

# RESET AND SCAN ENABLE TREES
# Liberty's fanout limit of 8 sets the tree's fanout.
set tree_fanout 8
set tree_leaf_cell sg13g2_buf_4
set tree_branch_cell sg13g2_buf_8
set tree_root_cell sg13g2_buf_16

# SPARE CELLS
# Kinds of one cluster, as kind, master and count. The flop is the scan twin that the layout
# already uses.
set spare_mix {
    inv   sg13g2_inv_1     2
    nand2 sg13g2_nand2_1   2
    nor2  sg13g2_nor2_1    2
    xor2  sg13g2_xor2_1    1
    mux2  sg13g2_mux2_1    1
    a21o  sg13g2_a21o_1    1
    buf   sg13g2_buf_2     1
    sdff  sg13g2_sdfrbpq_1 1
}

# Every input of a cluster is tied low, reset and clock included, so the flop rests in reset.
# A tie cell takes six inputs, under Liberty's fanout limit of eight. With eight, one tie net
# of a cluster at the core's east edge was routed with a via on a four-way Metal2 junction,
# which sign-off's extractor read as two pieces (run r18), while the router, LVS and the
# flow's extraction saw one net. Shorter tie nets route without such junctions.
set spare_tie sg13g2_tielo
set spare_tie_fanout 6

# Clusters stand on a staggered lattice, every other row shifted by half the x pitch, and the
# outer rows, which keep the points on the core's edges, stand inside the core by the edge
# distance. A point then serves a disc of radius (pitch_y^2 + pitch_x^2 / 4) / (2 pitch_y), and
# the core's edge between two points is sqrt(pitch_x^2 / 4 + edge^2) away. Both stay under the
# reach with the pitches below (about 96 and 100 um). The lattice has an odd row count.
set spare_pitch_x 180.0
set spare_pitch_y 150.0
set spare_edge 50.0
set spare_reach 100.0   ;# largest distance from a logic cell to its nearest cluster
set spare_spread 40.0   ;# largest distance of a spare from its cluster's widest cell
set spare_extra 0.3     ;# clusters added off the lattice, as a share of its count

# PORT CLOCKS ON THE ROUTED LAYOUT
# The pair's outputs leave its clock port within 6.0606 - 0.22 ns less their budget (3.3 ns for
# out_* and scan_out, 2.6 ns for the chain and epoch outputs of the east instance). The macro's
# clock pin takes the pair's trunk, 0.27 ns, in place of the specified driver with which the
# macro is timed alone; its first clock buffer takes up to 0.03 ns more with the trunk's slower
# edge; and an output takes 0.114 ns more through the pair's port buffer than into the specified
# load (run r23, two layouts: out_q[15] 2.184 ns alone and 2.444 ns at the pair's port with
# 0.130 ns of driver, out_i[0] 2.194 and 2.540 with 0.063). An output timed alone must therefore
# be at its pin within the limit below plus the driver's delay to the first clock buffer, at
# the slow corner.
set eco_output_limit {out_* 2.127 scan_out* 2.127 cfg_out_* 2.827 epoch_out* 2.827}
# The macro's own output budgets, as constraints/stap_func.sdc sets them outside the reference
set clock_period 6.0606
set setup_uncertainty 0.22
set output_budget {out_* 3.3 scan_out* 3.3 cfg_out_* 4.9 epoch_out* 4.9}
set eco_setup_margin 0.05   ;# ns kept under the output limit: sign-off's timing of the pair read 0.04 ns below it on the trunk's wire and the macro's arcs (run r23)
set eco_skew_limit 0.57     ;# ns at the slow corner, under the 0.6 ns skew over every flip-flop
set eco_hold_margin 0.015   ;# ns of hold at the fast corner on the early flops' outputs, by sign-off's rule
set eco_hold_uncertainty 0.05 ;# the constraints' hold uncertainty
set eco_capture_hold 0.03   ;# ns of hold kept at the fast corner on paths into the early flops
set eco_clock_slew 0.17     ;# ns at the slow corner on the early flops' clock pins
set eco_repeater sg13g2_buf_16
# Delay buffers ahead of a port_clock buffer, with what each added at the slow and fast
# corners in run r23 (the largest seen): a size-16 buffer 0.11 and 0.048 ns, a size-2 buffer
# 0.15 and 0.065 ns.
set eco_delay_cells {sg13g2_buf_16 0.11 0.048 sg13g2_buf_2 0.15 0.065}
set eco_rounds 4
