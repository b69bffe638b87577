# spare groups
set spare_groups 64

# kind, cell and count in every group
# Every input of the group's cells but the flop clocks goes to the tie_low cells, at most tie_fanout on each. The
# tie_high cell has no load and is a spare itself.
set spare_cells {
    inv sg13g2_inv_2 2
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    a21oi sg13g2_a21oi_1 1
    o21ai sg13g2_o21ai_1 1
    mux2 sg13g2_mux2_1 1
    xor2 sg13g2_xor2_1 1
    buf2 sg13g2_buf_2 1
    buf4 sg13g2_buf_4 1
    flop sg13g2_dfrbp_1 2
    tie_low sg13g2_tielo 4
    tie_high sg13g2_tiehi 1
}
set spare_flop_kind flop
set spare_tie_kind tie_low
set spare_clock_pin CLK

# a group whose region holds at least this share of hclk registers clocks its flops on hclk
set spare_hclk_share 0.5
# a group's cells start in lines of this width (um) at the group's position before legalization
set spare_line_width 20.0
