# Settings of release 1.4 over those of release 1.3

# Spare cell islands (flow/spares.tcl). Each island is one row of these cells from west to east, as kind, index
# and master. The ties hold every input of the island, the flop's reset inactive and its scan enable low.
set spare_cells {
    tielo 0 sg13g2_tielo
    nor2 0 sg13g2_nor2_1
    or2 0 sg13g2_or2_1
    o21ai 0 sg13g2_o21ai_1
    xor2 0 sg13g2_xor2_1
    nor2 1 sg13g2_nor2_1
    inv 0 sg13g2_inv_2
    flop 0 sg13g2_sdfrbpq_1
    inv 1 sg13g2_inv_2
    buf 0 sg13g2_buf_4
    nand2 0 sg13g2_nand2_1
    and2 0 sg13g2_and2_1
    a21oi 0 sg13g2_a21oi_1
    mux2 0 sg13g2_mux2_1
    nand2 1 sg13g2_nand2_1
    tiehi 0 sg13g2_tiehi
}
# inputs on the high tie, by master and pin; every other input is on the low tie
set spare_high_pins {
    sg13g2_sdfrbpq_1 RESET_B
    sg13g2_nand2_1 A sg13g2_nand2_1 B
    sg13g2_and2_1 A sg13g2_and2_1 B
    sg13g2_a21oi_1 A1 sg13g2_a21oi_1 A2 sg13g2_a21oi_1 B1
    sg13g2_mux2_1 A0 sg13g2_mux2_1 A1 sg13g2_mux2_1 S
    sg13g2_buf_4 A
    sg13g2_inv_2 A
}

# Islands stand on every other point of a square grid of this pitch, in um, so that each point of the core lies
# within the pitch of a grid point along x plus y. An island may stand up to half the pitch from its grid point.
# Where a row point is still further than the reach from every island, one more island goes to the nearest free
# place. With a reach equal to the pitch, the narrow north, south and link channels took 24 such islands (67 in
# all); 220 um takes 19 (62 in all, run 23).
set spare_pitch 200.0
set spare_reach 220.0
# islands keep this far from the core's edges and the notch, from the capture strips and from each other, in um
set spare_edge_margin 10.0
set spare_strip_margin 4.0
set spare_spacing 20.0

# scan
# Chains start and end on registers that no clock gate clocks, so that the scan pins' port registers sit on the
# tree's ungated leaves. In release 1.3 a chain started on an SRAM capture register behind a small gate, which
# alone held the port registers' margin at the slow corner.
set scan_ungated_ends 1
# The down-link's ungated registers with a reset are seven, so the up-link's join them.
lappend scan_end_registers u_ul_link.credits_owed* u_ul_link.stored*

# clock tree
# With the spare flops among its sinks, the tree builder took a first estimate of the tree as deep and kept to
# buffers of one family, with 1,772 leaves, 11 levels and 1.88 to 2.09 ns of latency, too little skew left for the
# port tree step. Given the cells that its release 1.3 tree chose, it builds 10 levels and 1.77 to 1.97 ns.
set tree_cells {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
