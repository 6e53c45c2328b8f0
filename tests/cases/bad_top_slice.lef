# Slice outline for the top floorplan check's bad case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kru_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN kru_slice 0 0 ;
  SIZE 123.93 BY 111.78 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 60.000 0.000 60.024 0.084 ;
    END
  END clk
END kru_slice

END LIBRARY
