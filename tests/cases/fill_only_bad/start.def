VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 1 ;
    - n1 ( PIN a ) ( u1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 9000 ) ;
END NETS
END DESIGN
