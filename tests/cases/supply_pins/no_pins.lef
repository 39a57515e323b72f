# ============================================================================
# no_pins.lef  Abstract without M9 supply pins, M9 blocked over the die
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
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  0 1.2 0.02 2.8 ;
    END
  END VSS
  OBS
    LAYER M8 ;
     RECT  0 0 20 10 ;
    LAYER M9 ;
     RECT  0 0 20 10 ;
  END
END straps

END LIBRARY
