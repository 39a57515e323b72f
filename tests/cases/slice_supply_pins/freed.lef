# ============================================================================
# freed.lef  The wire beside the east end of a pin left open
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO strips
  FOREIGN strips 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  2.16 2.384 17.84 2.672 ;
        RECT  2.16 7 17.84 7.288 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  2.16 2 17.84 2.288 ;
    END
  END VSS
  OBS
    LAYER M5 ;
     RECT  0 0 20 10 ;
    LAYER M6 ;
     RECT  0 0 2.088 10 ;
     RECT  17.912 0 20 10 ;
     RECT  2.088 0 17.912 1.928 ;
     RECT  2.088 2.744 17.912 6.928 ;
     RECT  2.088 7.36 17.912 10 ;
  END
END strips
END LIBRARY
