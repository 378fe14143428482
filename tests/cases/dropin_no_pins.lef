# Abstract with an outline and no pins, for the drop-in check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kuskokwim_xbar
  FOREIGN kuskokwim_xbar 0 0 ;
  CLASS BLOCK ;
  SIZE 3280 BY 1640 ;
END kuskokwim_xbar
END LIBRARY
