# Abstract of the small notched layout without its outline, with data_out one track east of its place, Metal1
# obstructed over the notch and an obstruction on TopMetal2
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO fde
  FOREIGN fde 0 0 ;
  CLASS BLOCK ;
  SIZE 60 BY 60 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 29.9 2 30.16 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.19 58 10.45 60 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.67 0 10.93 2 ;
    END
  END data_out
  OBS
    LAYER Metal1 ;
     RECT  0 0 60 60 ;
    LAYER Metal2 ;
     RECT  0 0 60 20 ;
     RECT  0 20 40 40 ;
     RECT  0 40 60 60 ;
    LAYER TopMetal2 ;
     RECT  0 0 10 10 ;
  END
END fde
END LIBRARY
