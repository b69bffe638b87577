# written by tests/cases/spares/write_cases.py from groups 0 and 1 of build/revised/5_spares.odb
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 258320 364220 ) ( 443440 1272520 ) ;
COMPONENTS 52 ;
    - spare_g0_a21oi_0 sg13g2_a21oi_1 + FIXED ( 273600 1239840 ) FS ;
    - spare_g0_and2_0 sg13g2_and2_1 + FIXED ( 286560 1236060 ) N ;
    - spare_g0_buf2_0 sg13g2_buf_2 + FIXED ( 282240 1243620 ) N ;
    - spare_g0_buf4_0 sg13g2_buf_4 + FIXED ( 278400 1243620 ) N ;
    - spare_g0_diode_0 sg13g2_antennanp + FIXED ( 288480 1251180 ) N ;
    - spare_g0_flop_0 sg13g2_sdfrbpq_2 + FIXED ( 271200 1247400 ) FS ;
    - spare_g0_flop_1 sg13g2_sdfrbpq_2 + FIXED ( 271200 1254960 ) FS ;
    - spare_g0_inv_0 sg13g2_inv_2 + FIXED ( 271200 1232280 ) FS ;
    - spare_g0_inv_1 sg13g2_inv_2 + FIXED ( 273120 1232280 ) FS ;
    - spare_g0_inv_2 sg13g2_inv_2 + FIXED ( 275040 1236060 ) N ;
    - spare_g0_inv_3 sg13g2_inv_2 + FIXED ( 276960 1236060 ) N ;
    - spare_g0_mux2_0 sg13g2_mux2_1 + FIXED ( 278400 1239840 ) FS ;
    - spare_g0_mux2_1 sg13g2_mux2_1 + FIXED ( 283200 1239840 ) FS ;
    - spare_g0_nand2_0 sg13g2_nand2_1 + FIXED ( 278880 1236060 ) N ;
    - spare_g0_nand2_1 sg13g2_nand2_1 + FIXED ( 280800 1236060 ) N ;
    - spare_g0_nor2_0 sg13g2_nor2_1 + FIXED ( 282720 1236060 ) N ;
    - spare_g0_nor2_1 sg13g2_nor2_1 + FIXED ( 284640 1236060 ) N ;
    - spare_g0_o21ai_0 sg13g2_o21ai_1 + FIXED ( 276000 1239840 ) FS ;
    - spare_g0_or2_0 sg13g2_or2_1 + FIXED ( 271200 1239840 ) FS ;
    - spare_g0_tie_high_0 sg13g2_tiehi + FIXED ( 280800 1251180 ) N ;
    - spare_g0_tie_low_0 sg13g2_tielo + FIXED ( 271200 1258740 ) N ;
    - spare_g0_tie_low_1 sg13g2_tielo + FIXED ( 272160 1251180 ) N ;
    - spare_g0_tie_low_2 sg13g2_tielo + FIXED ( 269280 1254960 ) FS ;
    - spare_g0_tie_low_3 sg13g2_tielo + FIXED ( 274080 1258740 ) N ;
    - spare_g0_tie_low_4 sg13g2_tielo + FIXED ( 282240 1258740 ) N ;
    - spare_g0_xor2_0 sg13g2_xor2_1 + FIXED ( 268320 1243620 ) N ;
    - spare_g1_a21oi_0 sg13g2_a21oi_1 + FIXED ( 412800 378000 ) FS ;
    - spare_g1_and2_0 sg13g2_and2_1 + FIXED ( 426720 381780 ) N ;
    - spare_g1_buf2_0 sg13g2_buf_2 + FIXED ( 420960 385560 ) FS ;
    - spare_g1_buf4_0 sg13g2_buf_4 + FIXED ( 417600 378000 ) FS ;
    - spare_g1_diode_0 sg13g2_antennanp + FIXED ( 428640 396900 ) N ;
    - spare_g1_flop_0 sg13g2_sdfrbpq_2 + FIXED ( 415680 389340 ) N ;
    - spare_g1_flop_1 sg13g2_sdfrbpq_2 + FIXED ( 416160 393120 ) FS ;
    - spare_g1_inv_0 sg13g2_inv_2 + FIXED ( 408480 378000 ) FS ;
    - spare_g1_inv_1 sg13g2_inv_2 + FIXED ( 413280 374220 ) N ;
    - spare_g1_inv_2 sg13g2_inv_2 + FIXED ( 415200 374220 ) N ;
    - spare_g1_inv_3 sg13g2_inv_2 + FIXED ( 417120 374220 ) N ;
    - spare_g1_mux2_0 sg13g2_mux2_1 + FIXED ( 419520 381780 ) N ;
    - spare_g1_mux2_1 sg13g2_mux2_1 + FIXED ( 423360 385560 ) FS ;
    - spare_g1_nand2_0 sg13g2_nand2_1 + FIXED ( 419040 374220 ) N ;
    - spare_g1_nand2_1 sg13g2_nand2_1 + FIXED ( 420960 374220 ) N ;
    - spare_g1_nor2_0 sg13g2_nor2_1 + FIXED ( 422880 378000 ) FS ;
    - spare_g1_nor2_1 sg13g2_nor2_1 + FIXED ( 424800 381780 ) N ;
    - spare_g1_o21ai_0 sg13g2_o21ai_1 + FIXED ( 415200 378000 ) FS ;
    - spare_g1_or2_0 sg13g2_or2_1 + FIXED ( 410400 378000 ) FS ;
    - spare_g1_tie_high_0 sg13g2_tiehi + FIXED ( 420000 404460 ) N ;
    - spare_g1_tie_low_0 sg13g2_tielo + FIXED ( 405600 396900 ) N ;
    - spare_g1_tie_low_1 sg13g2_tielo + FIXED ( 406560 400680 ) FS ;
    - spare_g1_tie_low_2 sg13g2_tielo + FIXED ( 408480 400680 ) FS ;
    - spare_g1_tie_low_3 sg13g2_tielo + FIXED ( 417120 408240 ) FS ;
    - spare_g1_tie_low_4 sg13g2_tielo + FIXED ( 419040 408240 ) FS ;
    - spare_g1_xor2_0 sg13g2_xor2_1 + FIXED ( 409920 393120 ) FS ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 15 ;
    - clk ( PIN clk ) ( spare_g1_flop_0 CLK ) ( spare_g0_flop_1 CLK ) ( spare_g1_flop_1 CLK ) ( spare_g0_flop_0 CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( spare_g1_flop_0 SCE ) ( spare_g0_flop_1 SCE ) ( spare_g1_flop_1 SCE ) ( spare_g0_flop_0 SCE ) + USE CLOCK ;
    - spare_g0_tie_0 ( spare_g0_inv_2 A ) ( spare_g0_inv_0 A ) ( spare_g0_inv_1 A ) ( spare_g0_nand2_1 A ) ( spare_g0_nand2_0 B ) ( spare_g0_nand2_0 A ) ( spare_g0_inv_3 A )
      ( spare_g0_tie_low_0 L_LO ) + USE SIGNAL ;
    - spare_g0_tie_1 ( spare_g0_tie_low_1 L_LO ) ( spare_g0_nand2_1 B ) ( spare_g0_nor2_0 B ) ( spare_g0_nor2_0 A ) ( spare_g0_nor2_1 B ) ( spare_g0_nor2_1 A ) ( spare_g0_and2_0 B )
      ( spare_g0_and2_0 A ) + USE SIGNAL ;
    - spare_g0_tie_2 ( spare_g0_tie_low_2 L_LO ) ( spare_g0_or2_0 A ) ( spare_g0_or2_0 B ) ( spare_g0_o21ai_0 A1 ) ( spare_g0_o21ai_0 B1 ) ( spare_g0_a21oi_0 B1 ) ( spare_g0_a21oi_0 A2 )
      ( spare_g0_a21oi_0 A1 ) + USE SIGNAL ;
    - spare_g0_tie_3 ( spare_g0_tie_low_3 L_LO ) ( spare_g0_mux2_1 S ) ( spare_g0_mux2_1 A1 ) ( spare_g0_mux2_1 A0 ) ( spare_g0_o21ai_0 A2 ) ( spare_g0_mux2_0 S ) ( spare_g0_mux2_0 A1 )
      ( spare_g0_mux2_0 A0 ) + USE SIGNAL ;
    - spare_g0_tie_4 ( spare_g0_flop_1 D ) ( spare_g0_tie_low_4 L_LO ) ( spare_g0_flop_0 D ) ( spare_g0_buf4_0 A ) ( spare_g0_xor2_0 A ) ( spare_g0_xor2_0 B ) ( spare_g0_buf2_0 A )
      ( spare_g0_diode_0 A ) + USE SIGNAL ;
    - spare_g0_tie_high ( spare_g0_flop_1 RESET_B ) ( spare_g0_tie_high_0 L_HI ) ( spare_g0_flop_0 RESET_B ) + USE SIGNAL ;
    - spare_g1_tie_0 ( spare_g1_inv_2 A ) ( spare_g1_inv_3 A ) ( spare_g1_nand2_0 B ) ( spare_g1_nand2_0 A ) ( spare_g1_inv_0 A ) ( spare_g1_nand2_1 A ) ( spare_g1_tie_low_0 L_LO )
      ( spare_g1_inv_1 A ) + USE SIGNAL ;
    - spare_g1_tie_1 ( spare_g1_and2_0 B ) ( spare_g1_and2_0 A ) ( spare_g1_nor2_0 B ) ( spare_g1_nor2_0 A ) ( spare_g1_nor2_1 B ) ( spare_g1_nor2_1 A ) ( spare_g1_nand2_1 B )
      ( spare_g1_tie_low_1 L_LO ) + USE SIGNAL ;
    - spare_g1_tie_2 ( spare_g1_tie_low_2 L_LO ) ( spare_g1_or2_0 A ) ( spare_g1_or2_0 B ) ( spare_g1_a21oi_0 B1 ) ( spare_g1_a21oi_0 A2 ) ( spare_g1_a21oi_0 A1 ) ( spare_g1_o21ai_0 A1 )
      ( spare_g1_o21ai_0 B1 ) + USE SIGNAL ;
    - spare_g1_tie_3 ( spare_g1_mux2_0 S ) ( spare_g1_mux2_0 A1 ) ( spare_g1_mux2_0 A0 ) ( spare_g1_mux2_1 S ) ( spare_g1_mux2_1 A1 ) ( spare_g1_mux2_1 A0 ) ( spare_g1_o21ai_0 A2 )
      ( spare_g1_tie_low_3 L_LO ) + USE SIGNAL ;
    - spare_g1_tie_4 ( spare_g1_flop_0 D ) ( spare_g1_buf4_0 A ) ( spare_g1_flop_1 D ) ( spare_g1_xor2_0 A ) ( spare_g1_xor2_0 B ) ( spare_g1_tie_low_4 L_LO ) ( spare_g1_diode_0 A )
      ( spare_g1_buf2_0 A ) + USE SIGNAL ;
    - spare_g1_tie_high ( spare_g1_flop_0 RESET_B ) ( spare_g1_flop_1 RESET_B ) ( spare_g1_tie_high_0 L_HI ) + USE SIGNAL ;
END NETS
END DESIGN
