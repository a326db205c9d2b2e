# The die of the small clocked layout with metal fill on two layers
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fde ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
FILLS 2 ;
- LAYER Metal1
  RECT ( 10000 10000 ) ( 11000 11000 )
  RECT ( 12000 10000 ) ( 13000 11000 ) ;
- LAYER Metal2
  RECT ( 10000 20000 ) ( 11000 23000 ) ;
END FILLS
END DESIGN
