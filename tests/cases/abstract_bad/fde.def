VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 60000 ) ( 60000 60000 ) ( 60000 40000 ) ( 40000 40000 ) ( 40000 20000 ) ( 60000 20000 ) ( 60000 0 ) ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -1000 -130 ) ( 1000 130 )
        + FIXED ( 1000 30030 ) N ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 10320 59000 ) N ;
    - data_out + NET data_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -130 -1000 ) ( 130 1000 )
        + FIXED ( 10320 1000 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - data_in ( PIN data_in ) + USE SIGNAL ;
    - data_out ( PIN data_out ) + USE SIGNAL ;
END NETS
END DESIGN
