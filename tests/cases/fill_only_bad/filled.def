VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 1 ;
    - n1 ( PIN a ) ( u1 A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 1000 ) ( 1000 8000 ) ;
END NETS
FILLS 2 ;
    - LAYER Metal2 RECT ( 3000 3000 ) ( 4000 4000 ) ;
    - LAYER TopMetal2 RECT ( 3000 3000 ) ( 8000 13000 ) ;
END FILLS
END DESIGN
