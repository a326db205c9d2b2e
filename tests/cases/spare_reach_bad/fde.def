VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 403200 200340 ) ;
ROW ROW_0 CoreSite 1920 3780 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 7560 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 1920 11340 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 1920 15120 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 1920 18900 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 1920 22680 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 1920 26460 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 1920 30240 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 1920 34020 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 1920 37800 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 1920 41580 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 1920 45360 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 1920 49140 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 1920 52920 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 1920 56700 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 1920 60480 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 1920 64260 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 1920 68040 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 1920 71820 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 1920 75600 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 1920 79380 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 1920 83160 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 1920 86940 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 1920 90720 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 1920 94500 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 1920 98280 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 1920 102060 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 1920 105840 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 1920 109620 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 1920 113400 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 1920 117180 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 1920 120960 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 1920 124740 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 1920 128520 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 1920 132300 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 1920 136080 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 1920 139860 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 1920 143640 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 1920 147420 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 1920 151200 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 1920 154980 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 1920 158760 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 1920 162540 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 1920 166320 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 1920 170100 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 1920 173880 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 1920 177660 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 1920 181440 FS DO 830 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 1920 185220 N DO 830 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 1920 189000 FS DO 830 BY 1 STEP 480 0 ;
COMPONENTS 57 ;
    - spare_0_tielo_0 sg13g2_tielo + FIXED ( 20160 41580 ) N ;
    - spare_0_nor2_0 sg13g2_nor2_1 + FIXED ( 22080 41580 ) N ;
    - spare_0_or2_0 sg13g2_or2_1 + FIXED ( 24000 41580 ) N ;
    - spare_0_o21ai_0 sg13g2_o21ai_1 + FIXED ( 26400 41580 ) N ;
    - spare_0_xor2_0 sg13g2_xor2_1 + FIXED ( 28800 41580 ) N ;
    - spare_0_nor2_1 sg13g2_nor2_1 + FIXED ( 32640 41580 ) N ;
    - spare_0_inv_0 sg13g2_inv_2 + FIXED ( 34560 41580 ) N ;
    - spare_0_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 36480 41580 ) N ;
    - spare_0_inv_1 sg13g2_inv_2 + FIXED ( 53280 41580 ) N ;
    - spare_0_buf_0 sg13g2_buf_4 + FIXED ( 55680 41580 ) N ;
    - spare_0_nand2_0 sg13g2_nand2_1 + FIXED ( 59040 41580 ) N ;
    - spare_0_and2_0 sg13g2_and2_1 + FIXED ( 60960 41580 ) N ;
    - spare_0_a21oi_0 sg13g2_a21oi_1 + FIXED ( 63360 41580 ) N ;
    - spare_0_mux2_0 sg13g2_mux2_1 + FIXED ( 65760 41580 ) N ;
    - spare_0_nand2_1 sg13g2_nand2_1 + FIXED ( 70560 41580 ) N ;
    - spare_0_tiehi_0 sg13g2_tiehi + FIXED ( 72480 41580 ) N ;
    - spare_1_tielo_0 sg13g2_tielo + FIXED ( 300000 41580 ) N ;
    - spare_1_nor2_0 sg13g2_nor2_1 + FIXED ( 301920 41580 ) N ;
    - spare_1_or2_0 sg13g2_or2_1 + FIXED ( 303840 41580 ) N ;
    - spare_1_o21ai_0 sg13g2_o21ai_1 + FIXED ( 306240 41580 ) N ;
    - spare_1_xor2_0 sg13g2_xor2_1 + FIXED ( 308640 41580 ) N ;
    - spare_1_nor2_1 sg13g2_nor2_1 + FIXED ( 312480 41580 ) N ;
    - spare_1_inv_0 sg13g2_inv_2 + FIXED ( 314400 41580 ) N ;
    - spare_1_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 316320 41580 ) N ;
    - spare_1_inv_1 sg13g2_inv_2 + FIXED ( 333120 41580 ) N ;
    - spare_1_buf_0 sg13g2_buf_4 + FIXED ( 335040 41580 ) N ;
    - spare_1_nand2_0 sg13g2_nand2_1 + FIXED ( 338880 41580 ) N ;
    - spare_1_and2_0 sg13g2_and2_1 + FIXED ( 340800 41580 ) N ;
    - spare_1_a21oi_0 sg13g2_a21oi_1 + FIXED ( 343200 41580 ) N ;
    - spare_1_nand2_1 sg13g2_nand2_1 + FIXED ( 350400 41580 ) N ;
    - spare_1_tiehi_0 sg13g2_tiehi + FIXED ( 352320 41580 ) N ;
    - spare_2_tielo_0 sg13g2_tielo + FIXED ( 160320 147420 ) N ;
    - spare_2_nor2_0 sg13g2_nor2_1 + FIXED ( 162240 147420 ) N ;
    - spare_2_or2_0 sg13g2_or2_1 + FIXED ( 164160 147420 ) N ;
    - spare_2_o21ai_0 sg13g2_o21ai_1 + FIXED ( 166560 147420 ) N ;
    - spare_2_xor2_0 sg13g2_xor2_1 + FIXED ( 168960 147420 ) N ;
    - spare_2_nor2_1 sg13g2_nor2_1 + FIXED ( 172800 147420 ) N ;
    - spare_2_inv_0 sg13g2_inv_2 + FIXED ( 174720 147420 ) N ;
    - spare_2_flop_0 sg13g2_sdfrbpq_1 + FIXED ( 176640 147420 ) N ;
    - spare_2_inv_1 sg13g2_inv_2 + FIXED ( 193440 147420 ) N ;
    - spare_2_buf_0 sg13g2_buf_4 + FIXED ( 195360 147420 ) N ;
    - spare_2_nand2_0 sg13g2_nand2_1 + FIXED ( 199200 147420 ) N ;
    - spare_2_and2_0 sg13g2_and2_1 + FIXED ( 201120 147420 ) N ;
    - spare_2_a21oi_0 sg13g2_a21oi_1 + FIXED ( 203520 147420 ) N ;
    - spare_2_mux2_0 sg13g2_mux2_1 + FIXED ( 205920 147420 ) N ;
    - spare_2_nand2_1 sg13g2_nand2_1 + FIXED ( 210720 147420 ) N ;
    - spare_2_tiehi_0 sg13g2_tiehi + FIXED ( 212640 147420 ) N ;
    - clock_root sg13g2_buf_8 + PLACED ( 5760 98280 ) FS ;
    - clock_gate sg13g2_slgcp_1 + PLACED ( 150240 94500 ) N ;
    - gated_flop sg13g2_sdfrbpq_1 + PLACED ( 170400 117180 ) N ;
    - data_flop sg13g2_sdfrbpq_1 + PLACED ( 60000 79380 ) N ;
    - west_gate sg13g2_nand2_1 + PLACED ( 5760 154980 ) N ;
    - middle_gate sg13g2_nor2_1 + PLACED ( 200160 79380 ) N ;
    - east_gate sg13g2_and2_1 + PLACED ( 392160 7560 ) FS ;
    - north_gate sg13g2_inv_1 + PLACED ( 250080 177660 ) N ;
    - filler_0 sg13g2_fill_2 + PLACED ( 10080 154980 ) N ;
    - decap_0 sg13g2_decap_4 + PLACED ( 392160 11340 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - spare_0_low ( spare_0_tielo_0 L_LO ) ( spare_0_nor2_0 A ) ( spare_0_nor2_0 B ) ( spare_0_or2_0 A ) ( spare_0_or2_0 B ) ( spare_0_o21ai_0 A1 ) ( spare_0_o21ai_0 A2 ) ( spare_0_o21ai_0 B1 ) ( spare_0_xor2_0 A ) ( spare_0_xor2_0 B ) ( spare_0_nor2_1 A ) ( spare_0_nor2_1 B ) ( spare_0_flop_0 D ) ( spare_0_flop_0 SCD ) ( spare_0_flop_0 SCE ) ( spare_0_buf_0 A ) ( spare_0_and2_0 A ) ( spare_0_and2_0 B ) ( spare_0_a21oi_0 A2 ) ( spare_0_a21oi_0 B1 ) ( spare_0_mux2_0 A0 ) ( spare_0_mux2_0 A1 ) ( spare_0_mux2_0 S ) + USE SIGNAL ;
    - spare_0_high ( spare_0_tiehi_0 L_HI ) ( spare_0_inv_0 A ) ( spare_0_flop_0 RESET_B ) ( spare_0_inv_1 A ) ( spare_0_nand2_0 A ) ( spare_0_nand2_0 B ) ( spare_0_nand2_1 A ) ( spare_0_nand2_1 B ) + USE SIGNAL ;
    - spare_1_low ( spare_1_tielo_0 L_LO ) ( spare_1_nor2_0 A ) ( spare_1_nor2_0 B ) ( spare_1_or2_0 A ) ( spare_1_or2_0 B ) ( spare_1_o21ai_0 A1 ) ( spare_1_o21ai_0 A2 ) ( spare_1_o21ai_0 B1 ) ( spare_1_xor2_0 A ) ( spare_1_xor2_0 B ) ( spare_1_nor2_1 A ) ( spare_1_nor2_1 B ) ( spare_1_flop_0 D ) ( spare_1_flop_0 SCD ) ( spare_1_flop_0 SCE ) ( spare_1_buf_0 A ) ( spare_1_and2_0 A ) ( spare_1_and2_0 B ) ( spare_1_a21oi_0 A1 ) ( spare_1_a21oi_0 A2 ) ( spare_1_a21oi_0 B1 ) + USE SIGNAL ;
    - spare_1_high ( spare_1_tiehi_0 L_HI ) ( spare_1_inv_0 A ) ( spare_1_flop_0 RESET_B ) ( spare_1_inv_1 A ) ( spare_1_nand2_0 A ) ( spare_1_nand2_0 B ) ( spare_1_nand2_1 A ) ( spare_1_nand2_1 B ) + USE SIGNAL ;
    - spare_2_low ( spare_2_tielo_0 L_LO ) ( spare_2_nor2_0 A ) ( spare_2_nor2_0 B ) ( spare_2_or2_0 A ) ( spare_2_or2_0 B ) ( spare_2_o21ai_0 A1 ) ( spare_2_o21ai_0 A2 ) ( spare_2_o21ai_0 B1 ) ( spare_2_xor2_0 A ) ( spare_2_xor2_0 B ) ( spare_2_nor2_1 A ) ( spare_2_nor2_1 B ) ( spare_2_flop_0 D ) ( spare_2_flop_0 SCD ) ( spare_2_flop_0 SCE ) ( spare_2_buf_0 A ) ( spare_2_and2_0 A ) ( spare_2_and2_0 B ) ( spare_2_a21oi_0 A1 ) ( spare_2_a21oi_0 A2 ) ( spare_2_a21oi_0 B1 ) ( spare_2_mux2_0 A0 ) ( spare_2_mux2_0 A1 ) ( spare_2_mux2_0 S ) + USE SIGNAL ;
    - spare_2_high ( spare_2_tiehi_0 L_HI ) ( spare_2_inv_0 A ) ( spare_2_flop_0 RESET_B ) ( spare_2_inv_1 A ) ( spare_2_nand2_0 A ) ( spare_2_nand2_1 A ) ( spare_2_nand2_1 B ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clock_root A ) + USE SIGNAL ;
    - clock_leaf ( clock_root X ) ( clock_gate CLK ) ( data_flop CLK ) ( spare_0_flop_0 CLK ) ( spare_1_flop_0 CLK ) + USE SIGNAL ;
    - gated_clock ( clock_gate GCLK ) ( gated_flop CLK ) ( spare_2_flop_0 CLK ) + USE SIGNAL ;
    - data ( data_flop Q ) ( west_gate A ) ( middle_gate A ) ( spare_2_nand2_0 B ) ( spare_0_a21oi_0 A1 ) + USE SIGNAL ;
    - used_out ( spare_0_a21oi_0 Y ) ( north_gate A ) + USE SIGNAL ;
END NETS
END DESIGN
