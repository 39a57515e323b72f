# ============================================================================
# strips.def  Small block with M6 supply straps and signal wires
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strips ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 1 ;
    - via5_6_120_288_1_2_58_322 + VIARULE M6_M5widePWR1p152 + CUTSIZE 24 288  + LAYERS M5 V5 M6
      + CUTSPACING 34 34  + ENCLOSURE 19 0 0 0  + ROWCOL 1 2  ;
END VIAS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M5 WIDTH 24 SPACING 48
      + LAYER M6 WIDTH 32 SPACING 64
    ;
END NONDEFAULTRULES
PINS 3 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M6 288 + SHAPE STRIPE ( 2160 2528 ) ( 17840 2528 )
      NEW M6 288 + SHAPE STRIPE ( 2160 7144 ) ( 17840 * )
      NEW M5 0 + SHAPE STRIPE ( 5000 2528 ) via5_6_120_288_1_2_58_322
      NEW M5 0 + SHAPE STRIPE ( 5000 7144 ) via5_6_120_288_1_2_58_322 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M6 288 + SHAPE STRIPE ( 2160 2144 ) ( 17840 2144 )
      NEW M5 0 + SHAPE STRIPE ( 9000 2144 ) via5_6_120_288_1_2_58_322 ;
END SPECIALNETS
NETS 3 ;
    - data ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M6 ( 8000 2776 ) ( 12000 * )
      NEW M5 ( 12000 2776 ) VIA56 ;
    - edge ( u3 A ) ( u4 Y ) + USE SIGNAL
      + ROUTED M6 ( 17900 7144 ) ( 19000 * ) ;
    - clk ( PIN clk ) ( u5 CLK ) + USE CLOCK
      + ROUTED M6 ( 3000 9000 ) ( 9000 * ) RECT ( -40 -16 0 16 ) + NONDEFAULTRULE CTS_NDR_0 ;
END NETS
END DESIGN
