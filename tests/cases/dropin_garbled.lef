# Abstract with a pin shape cut short, for the drop-in check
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
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  1639.9 1639.28 1640.1 ;
    END
  END clk_core
END kuskokwim_xbar
END LIBRARY
