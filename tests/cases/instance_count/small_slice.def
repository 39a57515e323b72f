# ============================================================================
# small_slice.def  A slice of three cells with a tap, fillers and a macro
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtc_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
COMPONENTS 7 ;
    - u_ram fakeram7_128x64 + FIXED ( 0 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 30000 0 ) N ;
    - u_0 INVx1_ASAP7_75t_R + PLACED ( 30108 0 ) N ;
    - u_1 BUFx2_ASAP7_75t_R + PLACED ( 30270 0 ) N ;
    - u_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 30000 270 ) FS ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 31000 0 ) N ;
    - FILLER_1 DECAPx2_ASAP7_75t_R + PLACED ( 31054 0 ) N ;
END COMPONENTS
END DESIGN
