VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 1000000 ) ( 1000000 1000000 ) ( 1000000 600000 ) ( 800000 600000 ) ( 800000 400000 ) ( 1000000 400000 ) ( 1000000 0 ) ;
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 3600 + SHAPE STRIPE ( 100000 0 ) ( 100000 1000000 )
      NEW TopMetal1 3600 + SHAPE STRIPE ( 900000 0 ) ( 900000 400000 )
      NEW TopMetal1 3600 + SHAPE STRIPE ( 900000 600000 ) ( 900000 1000000 )
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 3780 ) ( 1000000 3780 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED TopMetal1 3600 + SHAPE STRIPE ( 50000 0 ) ( 50000 1000000 ) ;
END SPECIALNETS
END DESIGN
