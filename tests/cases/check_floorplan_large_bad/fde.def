VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1961820 ) ( 1903200 1961820 ) ( 1903200 1220910 ) ( 1503200 1220910 ) ( 1503200 740910 ) ( 1903200 740910 ) ( 1903200 0 ) ;
ROW ROW_0 CoreSite 1920 3780 N DO 3957 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 1920 7560 FS DO 3957 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_leaf_store.u_macro.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 121920 64260 ) FS ;
    - u_node_store.u_macro0.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 121920 1531000 ) FS ;
    - u_node_store.u_macro1.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1106400 1531000 ) FS ;
    - u_tile_store.u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 121920 1300000 ) N ;
    - u_tile_store.u_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1106400 1300000 ) N ;
    - u_tile_store.u_bank2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 121920 275940 ) FS ;
    - u_tile_store.u_bank3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 1106400 275940 ) FS ;
    - u_track_table.u_macro.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( 1106400 64260 ) N ;
    - flop_a sg13g2_sdfrbpq_1 + PLACED ( 960000 600000 ) N ;
    - flop_b sg13g2_sdfrbpq_1 + PLACED ( 980000 600000 ) N ;
    - flop_c sg13g2_sdfrbpq_1 + PLACED ( 1000000 600000 ) N ;
    - flop_d sg13g2_sdfrbpq_1 + PLACED ( 1020000 600000 ) N ;
END COMPONENTS
PINS 10 ;
    - dl_in_valid + NET dl_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 2400 1960820 ) N ;
    - dl_out_valid + NET dl_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 4320 1000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 3360 1960820 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 3360 1000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 6240 1960820 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 6240 1000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -1000 -130 ) ( 1000 130 )
        + FIXED ( 1000 980910 ) N ;
    - bist_en + NET bist_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -1000 -130 ) ( 1000 130 )
        + FIXED ( 1902200 100000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1800 -1000 ) ( 1800 1000 )
        + FIXED ( 20000 1000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1800 -1000 ) ( 1800 1000 )
        + FIXED ( 57800 1000 ) N ;
END PINS
BLOCKAGES 13 ;
    - LAYER Metal1 RECT ( 0 0 ) ( 1903200 1000 ) ;
    - LAYER Metal1 RECT ( 0 1960820 ) ( 1903200 1961820 ) ;
    - LAYER Metal2 RECT ( 0 1960820 ) ( 1920 1961820 ) ;
    - LAYER Metal2 RECT ( 2880 1960820 ) ( 5760 1961820 ) ;
    - LAYER Metal2 RECT ( 6720 1960820 ) ( 1903200 1961820 ) ;
    - LAYER Metal2 RECT ( 0 0 ) ( 3840 1000 ) ;
    - LAYER Metal2 RECT ( 4800 0 ) ( 5760 1000 ) ;
    - LAYER Metal2 RECT ( 6720 0 ) ( 1903200 1000 ) ;
    - LAYER Metal3 RECT ( 0 1960820 ) ( 1903200 1961820 ) ;
    - LAYER Metal4 RECT ( 0 1960820 ) ( 2880 1961820 ) ;
    - LAYER Metal4 RECT ( 3840 1960820 ) ( 1903200 1961820 ) ;
    - LAYER Metal4 RECT ( 0 0 ) ( 2880 1000 ) ;
    - LAYER Metal4 RECT ( 3840 0 ) ( 1903200 1000 ) ;
    - LAYER Metal5 RECT ( 0 0 ) ( 1903200 1000 ) ;
    - LAYER Metal5 RECT ( 0 1960820 ) ( 1903200 1961820 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 3600 + SHAPE STRIPE ( 20000 0 ) ( 20000 1961820 ) ;
END SPECIALNETS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_a Q ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_b SCD ) + USE SIGNAL ;
    - chain_b ( flop_b Q ) ( flop_c SCD ) + USE SIGNAL ;
    - chain_c ( flop_c Q ) ( flop_d SCD ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( flop_d Q ) + USE SIGNAL ;
END NETS
END DESIGN
