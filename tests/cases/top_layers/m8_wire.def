# ============================================================================
# m8_wire.def  Top signal routed on M8, which carries power only
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m8_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + FIXED ( 0 2700 ) E ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -24 0 ) ( 24 48 )
        + FIXED ( 5400 2700 ) W ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 640 + SHAPE STRIPE ( 0 1080 ) ( 5400 1080 )
      NEW M9 640 + SHAPE STRIPE ( 1080 0 ) ( 1080 5400 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 640 + SHAPE STRIPE ( 0 4320 ) ( 5400 4320 )
      NEW M9 640 + SHAPE STRIPE ( 4320 0 ) ( 4320 5400 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) + USE SIGNAL
      + ROUTED M2 ( 0 2700 ) ( 2700 * )
      NEW M7 ( 2700 2700 ) ( * 3240 ) ;
    - y ( PIN y ) + USE SIGNAL
      + ROUTED M8 ( 2700 3240 ) ( 5400 * ) ;
END NETS
END DESIGN
