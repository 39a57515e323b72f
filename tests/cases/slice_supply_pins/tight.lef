# ============================================================================
# tight.lef  M6 obstruction cut back to the pins' edges alone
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
     RECT  0 0 2.16 10 ;
     RECT  17.84 0 20 10 ;
     RECT  2.16 0 17.84 2 ;
     RECT  2.16 2.288 17.84 2.384 ;
     RECT  2.16 2.672 17.84 7 ;
     RECT  2.16 7.288 17.84 10 ;
  END
END strips
END LIBRARY
