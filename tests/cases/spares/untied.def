# written by tests/cases/spares/write_cases.py from groups 0 and 1 of build/dundalk_kpr/5_spares.odb
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 85520 424700 ) ( 300880 493840 ) ;
COMPONENTS 38 ;
    - spare_g0_a21oi_0 sg13g2_a21oi_1 + FIXED ( 119040 449820 ) N ;
    - spare_g0_buf2_0 sg13g2_buf_2 + FIXED ( 111360 446040 ) FS ;
    - spare_g0_buf4_0 sg13g2_buf_4 + FIXED ( 113760 446040 ) FS ;
    - spare_g0_flop_0 sg13g2_dfrbp_1 + FIXED ( 95520 438480 ) FS ;
    - spare_g0_flop_1 sg13g2_dfrbp_1 + FIXED ( 114240 464940 ) N ;
    - spare_g0_inv_0 sg13g2_inv_2 + FIXED ( 98880 442260 ) N ;
    - spare_g0_inv_1 sg13g2_inv_2 + FIXED ( 100800 442260 ) N ;
    - spare_g0_mux2_0 sg13g2_mux2_1 + FIXED ( 106080 449820 ) N ;
    - spare_g0_nand2_0 sg13g2_nand2_1 + FIXED ( 109920 434700 ) N ;
    - spare_g0_nand2_1 sg13g2_nand2_1 + FIXED ( 111840 434700 ) N ;
    - spare_g0_nor2_0 sg13g2_nor2_1 + FIXED ( 113760 434700 ) N ;
    - spare_g0_nor2_1 sg13g2_nor2_1 + FIXED ( 114720 449820 ) N ;
    - spare_g0_o21ai_0 sg13g2_o21ai_1 + FIXED ( 124320 442260 ) N ;
    - spare_g0_tie_high_0 sg13g2_tiehi + FIXED ( 111360 457380 ) N ;
    - spare_g0_tie_low_0 sg13g2_tielo + FIXED ( 120000 453600 ) FS ;
    - spare_g0_tie_low_1 sg13g2_tielo + FIXED ( 121920 453600 ) FS ;
    - spare_g0_tie_low_2 sg13g2_tielo + FIXED ( 123840 453600 ) FS ;
    - spare_g0_tie_low_3 sg13g2_tielo + FIXED ( 105120 461160 ) FS ;
    - spare_g0_xor2_0 sg13g2_xor2_1 + FIXED ( 110880 449820 ) N ;
    - spare_g1_a21oi_0 sg13g2_a21oi_1 + FIXED ( 282720 442260 ) N ;
    - spare_g1_buf2_0 sg13g2_buf_2 + FIXED ( 279840 457380 ) N ;
    - spare_g1_buf4_0 sg13g2_buf_4 + FIXED ( 282240 457380 ) N ;
    - spare_g1_flop_0 sg13g2_dfrbp_1 + FIXED ( 266880 480060 ) N ;
    - spare_g1_flop_1 sg13g2_dfrbp_1 + FIXED ( 271200 472500 ) N ;
    - spare_g1_inv_0 sg13g2_inv_2 + FIXED ( 264000 449820 ) N ;
    - spare_g1_inv_1 sg13g2_inv_2 + FIXED ( 272160 442260 ) N ;
    - spare_g1_mux2_0 sg13g2_mux2_1 + FIXED ( 267360 453600 ) FS ;
    - spare_g1_nand2_0 sg13g2_nand2_1 + FIXED ( 274080 442260 ) N ;
    - spare_g1_nand2_1 sg13g2_nand2_1 + FIXED ( 278400 442260 ) N ;
    - spare_g1_nor2_0 sg13g2_nor2_1 + FIXED ( 276000 446040 ) FS ;
    - spare_g1_nor2_1 sg13g2_nor2_1 + FIXED ( 277920 446040 ) FS ;
    - spare_g1_o21ai_0 sg13g2_o21ai_1 + FIXED ( 285120 442260 ) N ;
    - spare_g1_tie_high_0 sg13g2_tiehi + FIXED ( 273120 464940 ) N ;
    - spare_g1_tie_low_0 sg13g2_tielo + FIXED ( 281280 464940 ) N ;
    - spare_g1_tie_low_1 sg13g2_tielo + FIXED ( 287040 457380 ) N ;
    - spare_g1_tie_low_2 sg13g2_tielo + FIXED ( 288960 457380 ) N ;
    - spare_g1_tie_low_3 sg13g2_tielo + FIXED ( 275040 464940 ) N ;
    - spare_g1_xor2_0 sg13g2_xor2_1 + FIXED ( 276000 449820 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( spare_g1_flop_1 CLK ) ( spare_g1_flop_0 CLK ) ( spare_g0_flop_1 CLK ) ( spare_g0_flop_0 CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) + USE CLOCK ;
    - spare_g0_tie_0 ( spare_g0_nand2_0 B ) ( spare_g0_nand2_0 A ) ( spare_g0_inv_0 A ) ( spare_g0_inv_1 A ) ( spare_g0_nor2_0 A ) ( spare_g0_nand2_1 B ) ( spare_g0_nand2_1 A )
      ( spare_g0_tie_low_0 L_LO ) + USE SIGNAL ;
    - spare_g0_tie_1 ( spare_g0_nor2_1 B ) ( spare_g0_nor2_1 A ) ( spare_g0_nor2_0 B ) ( spare_g0_tie_low_1 L_LO ) ( spare_g0_a21oi_0 B1 ) ( spare_g0_a21oi_0 A2 ) ( spare_g0_a21oi_0 A1 )
      ( spare_g0_o21ai_0 B1 ) + USE SIGNAL ;
    - spare_g0_tie_2 ( spare_g0_tie_low_2 L_LO ) ( spare_g0_xor2_0 A ) ( spare_g0_o21ai_0 A2 ) ( spare_g0_o21ai_0 A1 ) ( spare_g0_mux2_0 S ) ( spare_g0_mux2_0 A1 ) ( spare_g0_mux2_0 A0 ) + USE SIGNAL ;
    - spare_g0_tie_3 ( spare_g0_tie_low_3 L_LO ) ( spare_g0_flop_1 D ) ( spare_g0_flop_1 RESET_B ) ( spare_g0_buf4_0 A ) ( spare_g0_flop_0 D ) ( spare_g0_flop_0 RESET_B ) ( spare_g0_buf2_0 A ) + USE SIGNAL ;
    - spare_g1_tie_0 ( spare_g1_nand2_1 B ) ( spare_g1_nand2_1 A ) ( spare_g1_nand2_0 B ) ( spare_g1_nand2_0 A ) ( spare_g1_tie_low_0 L_LO ) ( spare_g1_nor2_0 A ) ( spare_g1_inv_0 A )
      ( spare_g1_inv_1 A ) + USE SIGNAL ;
    - spare_g1_tie_1 ( spare_g1_tie_low_1 L_LO ) ( spare_g1_nor2_1 B ) ( spare_g1_nor2_1 A ) ( spare_g1_a21oi_0 B1 ) ( spare_g1_a21oi_0 A2 ) ( spare_g1_a21oi_0 A1 ) ( spare_g1_o21ai_0 B1 )
      ( spare_g1_nor2_0 B ) + USE SIGNAL ;
    - spare_g1_tie_2 ( spare_g1_xor2_0 A ) ( spare_g1_xor2_0 B ) ( spare_g1_o21ai_0 A2 ) ( spare_g1_o21ai_0 A1 ) ( spare_g1_tie_low_2 L_LO ) ( spare_g1_mux2_0 S ) ( spare_g1_mux2_0 A1 )
      ( spare_g1_mux2_0 A0 ) + USE SIGNAL ;
    - spare_g1_tie_3 ( spare_g1_flop_1 D ) ( spare_g1_flop_1 RESET_B ) ( spare_g1_buf2_0 A ) ( spare_g1_buf4_0 A ) ( spare_g1_flop_0 D ) ( spare_g1_flop_0 RESET_B ) ( spare_g1_tie_low_3 L_LO ) + USE SIGNAL ;
END NETS
END DESIGN
