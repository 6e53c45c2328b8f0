# Logic cell for the slice floorplan check's bad case, about one and a half times the area of the slice's own cells
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kru_extra_logic
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN kru_extra_logic 0 0 ;
  SIZE 60.048 BY 108.000 ;
END kru_extra_logic

END LIBRARY
