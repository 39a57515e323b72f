# ============================================================================
# m7_wire.def  Signal routed on M7, which the slice leaves free
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN m7_wire ;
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
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 0 540 ) ( 5400 540 ) ;
END SPECIALNETS
NETS 2 ;
    - a ( PIN a ) + USE SIGNAL
      + ROUTED M2 ( 0 2700 ) ( 2700 * ) ;
    - y ( PIN y ) + USE SIGNAL
      + ROUTED M7 ( 2700 2700 ) ( * 5000 )
      NEW M2 ( 2700 5000 ) ( 5400 * ) ;
END NETS
END DESIGN
