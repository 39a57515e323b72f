# ============================================================================
# open.lef  Abstract with M9 left open between two straps
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO straps
  FOREIGN straps 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  0 4.2 0.02 5.8 ;
    END
    PORT
      LAYER M9 ;
        RECT  4.2 1 5.8 9 ;
    END
    PORT
      LAYER M9 ;
        RECT  14.2 1 15.8 9 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  0 1.2 0.02 2.8 ;
    END
    PORT
      LAYER M9 ;
        RECT  9.2 0.5 10.8 9.5 ;
    END
  END VSS
  OBS
    LAYER M8 ;
     RECT  0 0 20 10 ;
    LAYER M9 ;
     RECT  0 0 3.2 10 ;
     RECT  6.8 0 8.2 10 ;
     RECT  16.8 0 20 10 ;
  END
END straps

END LIBRARY
