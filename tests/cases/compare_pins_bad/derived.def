VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1614060 ) ( 1903200 1614060 ) ( 1903200 1047030 ) ( 1503200 1047030 ) ( 1503200 567030 ) ( 1903200 567030 ) ( 1903200 0 ) ;
PINS 6 ;
    - dl_in_valid + NET dl_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 2400 1613060 ) N ;
    - dl_out_valid + NET dl_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 4320 1000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 3360 1613060 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 3360 1000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -1000 -130 ) ( 1000 130 )
        + FIXED ( 1000 1031940 ) N ;
    - bist_en + NET bist_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -1000 -130 ) ( 1000 130 )
        + FIXED ( 1902200 100000 ) N ;
END PINS
END DESIGN
