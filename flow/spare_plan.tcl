# spare groups
set spare_groups 60

# kind, cell and count in every group
# Every input of the group's cells but the flop clock, scan and reset pins goes to the tie_low cells, at most
# tie_fanout on each. The flop reset pins go to the tie_high cell, so that a spare flop shifts on its chain.
set spare_cells {
    inv sg13g2_inv_2 4
    nand2 sg13g2_nand2_1 2
    nor2 sg13g2_nor2_1 2
    and2 sg13g2_and2_1 1
    or2 sg13g2_or2_1 1
    a21oi sg13g2_a21oi_1 1
    o21ai sg13g2_o21ai_1 1
    mux2 sg13g2_mux2_1 2
    xor2 sg13g2_xor2_1 1
    buf2 sg13g2_buf_2 1
    buf4 sg13g2_buf_4 1
    flop sg13g2_sdfrbpq_2 2
    diode sg13g2_antennanp 1
    tie_low sg13g2_tielo 5
    tie_high sg13g2_tiehi 1
}
set spare_flop_kind flop
set spare_tie_kind tie_low
set spare_tie_high_kind tie_high
set spare_clock_pin CLK
set spare_reset_pin RESET_B
set spare_scan_enable_pin SCE

# the groups nearest the AHB-Lite slave clock their flops on hclk until this many spare flops are on hclk
set spare_hclk_flops 8
# a group's cells start in lines of this width (um) at the group's position before legalization
set spare_line_width 20.0
# grid step (um) of the path search around the macros
set spare_reach_step 5.0
