# ============================================================================
# straps.def  Supply mesh of a small block, M9 straps on both nets
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN straps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 1 ;
    - via8_9_1600
      + RECT M8 ( -800 -800 ) ( 800 800 )
      + RECT V8 ( -400 -400 ) ( 400 400 )
      + RECT M9 ( -800 -800 ) ( 800 800 ) ;
END VIAS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -20 -800 ) ( 20 800 )
        + FIXED ( 0 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M8 ( -20 -800 ) ( 20 800 )
        + FIXED ( 0 2000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 5000 ) ( 20000 * )
      NEW M9 1600 + SHAPE STRIPE ( 5000 1000 ) ( 5000 9000 )
      NEW M9 1600 + SHAPE STRIPE ( 15000 1000 ) ( * 9000 )
      NEW M8 0 + SHAPE STRIPE ( 5000 5000 ) via8_9_1600
      NEW M8 0 + SHAPE STRIPE ( 15000 5000 ) via8_9_1600 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 2000 ) ( 20000 2000 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 500 ) ( 10000 9500 )
      NEW M8 0 + SHAPE STRIPE ( 10000 2000 ) via8_9_1600 ;
END SPECIALNETS
END DESIGN
