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
set spare_spread 25.0   ;# largest distance of a spare from its cluster's widest cell
set spare_extra 0.25    ;# clusters added off the lattice, as a share of its count

# PATCH
# Cells that the sweep of dead logic may remove: every kit cell but storage, gates, diodes
# and fill.
set eco_kept_cells {^sg13g2_(s?dfrbp|dll|dlh|s?lgcp|antennanp|fill|decap)}
set eco_place_rounds 8
set eco_max_displacement {200 20}
set eco_setup_margin 0.15
set eco_hold_margin 0.1
