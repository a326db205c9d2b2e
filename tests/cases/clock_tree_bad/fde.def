VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 CoreSite 5760 7560 N DO 101 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5760 11340 FS DO 101 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5760 15120 N DO 101 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 5760 18900 FS DO 101 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 5760 22680 N DO 101 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 5760 26460 FS DO 101 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 5760 30240 N DO 101 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 5760 34020 FS DO 101 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 5760 37800 N DO 101 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 5760 41580 FS DO 101 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 5760 45360 N DO 101 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 5760 49140 FS DO 101 BY 1 STEP 480 0 ;
TRACKS X 420 DO 142 STEP 420 LAYER Metal1 ;
TRACKS Y 420 DO 142 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 124 STEP 480 LAYER Metal2 ;
TRACKS Y 480 DO 124 STEP 480 LAYER Metal2 ;
TRACKS X 420 DO 142 STEP 420 LAYER Metal3 ;
TRACKS Y 420 DO 142 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 124 STEP 480 LAYER Metal4 ;
TRACKS Y 480 DO 124 STEP 480 LAYER Metal4 ;
TRACKS X 420 DO 142 STEP 420 LAYER Metal5 ;
TRACKS Y 420 DO 142 STEP 420 LAYER Metal5 ;
TRACKS X 1640 DO 26 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1640 DO 26 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 15 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 15 STEP 4000 LAYER TopMetal2 ;
COMPONENTS 12 ;
    - capture sg13g2_dfrbpq_1 + PLACED ( 6240 34020 ) FS ;
    - clock_late1 sg13g2_dlygate4sd3_1 + PLACED ( 31680 15120 ) N ;
    - clock_late2 sg13g2_dlygate4sd3_1 + PLACED ( 31680 7560 ) N ;
    - clock_late3 sg13g2_dlygate4sd3_1 + PLACED ( 23040 7560 ) N ;
    - clock_late4 sg13g2_dlygate4sd3_1 + PLACED ( 22560 15120 ) N ;
    - clock_late5 sg13g2_dlygate4sd3_1 + PLACED ( 10560 22680 ) N ;
    - clock_root sg13g2_buf_4 + PLACED ( 35520 22680 ) N ;
    - launch sg13g2_dfrbpq_1 + PLACED ( 40320 22680 ) N ;
    - pipe1 sg13g2_dfrbpq_1 + PLACED ( 21120 34020 ) FS ;
    - pipe2 sg13g2_dfrbpq_1 + PLACED ( 19200 22680 ) N ;
    - pipe3 sg13g2_dfrbpq_1 + PLACED ( 37920 34020 ) FS ;
    - tie_high sg13g2_tiehi + PLACED ( 5760 22680 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 59640 28980 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 28980 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 59640 29820 ) N ;
END PINS
NETS 14 ;
    - captured ( pipe1 D ) ( capture Q ) + USE SIGNAL ;
    - clk ( PIN clk ) ( clock_root A ) + USE SIGNAL ;
    - clk_late1 ( clock_late2 A ) ( clock_late1 X ) + USE SIGNAL ;
    - clk_late2 ( clock_late3 A ) ( clock_late2 X ) + USE SIGNAL ;
    - clk_late3 ( clock_late4 A ) ( clock_late3 X ) + USE SIGNAL ;
    - clk_late4 ( clock_late5 A ) ( clock_late4 X ) + USE SIGNAL ;
    - clk_late5 ( clock_late5 X ) ( capture CLK ) + USE SIGNAL ;
    - clk_root ( pipe3 CLK ) ( pipe2 CLK ) ( pipe1 CLK ) ( launch CLK ) ( clock_root X ) ( clock_late1 A ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( capture D ) + USE SIGNAL ;
    - data_out ( PIN data_out ) ( launch Q ) + USE SIGNAL ;
    - high ( tie_high L_HI ) ( pipe3 RESET_B ) ( pipe2 RESET_B ) ( pipe1 RESET_B ) ( launch RESET_B ) ( capture RESET_B ) + USE SIGNAL ;
    - stage1 ( pipe2 D ) ( pipe1 Q ) + USE SIGNAL ;
    - stage2 ( pipe3 D ) ( pipe2 Q ) + USE SIGNAL ;
    - stage3 ( pipe3 Q ) ( launch D ) + USE SIGNAL ;
END NETS
END DESIGN
