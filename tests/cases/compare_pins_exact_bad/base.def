VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1961820 ) ( 1903200 1961820 ) ( 1903200 1220910 ) ( 1503200 1220910 ) ( 1503200 740910 ) ( 1903200 740910 ) ( 1903200 0 ) ;
PINS 6 ;
    - dl_in_valid + NET dl_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 2400 1960820 ) N ;
    - dl_out_valid + NET dl_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 2400 1000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 3360 1960820 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 3360 1000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -1000 -130 ) ( 1000 130 )
        + FIXED ( 1000 980700 ) N ;
    - bist_en + NET bist_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -1000 -130 ) ( 1000 130 )
        + FIXED ( 1000 981540 ) N ;
END PINS
END DESIGN
