# ============================================================================
# small_top.def  A top of two cells and a tap around eight slices
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 675540 337770 ) ;
COMPONENTS 11 ;
    - u_slice_0 dtc_slice + FIXED ( 26352 0 ) N ;
    - u_slice_1 dtc_slice + FIXED ( 184464 0 ) N ;
    - u_slice_2 dtc_slice + FIXED ( 342576 0 ) N ;
    - u_slice_3 dtc_slice + FIXED ( 500688 0 ) N ;
    - u_slice_4 dtc_slice + FIXED ( 26352 193320 ) FS ;
    - u_slice_5 dtc_slice + FIXED ( 184464 193320 ) FS ;
    - u_slice_6 dtc_slice + FIXED ( 342576 193320 ) FS ;
    - u_slice_7 dtc_slice + FIXED ( 500688 193320 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 150000 ) N ;
    - u_0 NAND2xp33_ASAP7_75t_R + PLACED ( 1000 150000 ) N ;
    - u_1 BUFx4_ASAP7_75t_L + PLACED ( 2000 150000 ) N ;
END COMPONENTS
END DESIGN
