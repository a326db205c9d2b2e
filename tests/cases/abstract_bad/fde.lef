# Abstract of the small clocked layout as the layout tool wrote it, without the outline of the die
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
        RECT  59.28 28.88 60 29.08 ;
    END
  END clk
  PIN data_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 28.88 0.72 29.08 ;
    END
  END data_in
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  59.28 29.72 60 29.92 ;
    END
  END data_out
  OBS
    LAYER Metal1 ;
     RECT  0 0 60 60 ;
  END
END fde
END LIBRARY
