# Logic cell for the slice floorplan check's starting utilization case, 603 sites wide
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO kru_start_logic
  CLASS CORE ;
  ORIGIN 0 0 ;
  FOREIGN kru_start_logic 0 0 ;
  SIZE 32.562 BY 108.000 ;
END kru_start_logic

END LIBRARY
