# ============================================================================
# wide_channel.def  A top outline off 2:1 with one channel of 12 um
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dtc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 680040 337770 ) ;
COMPONENTS 8 ;
    - u_slice_0 dtc_slice + FIXED ( 26352 0 ) N ;
    - u_slice_1 dtc_slice + FIXED ( 184464 0 ) N ;
    - u_slice_2 dtc_slice + FIXED ( 344748 0 ) N ;
    - u_slice_3 dtc_slice + FIXED ( 503032 0 ) N ;
    - u_slice_4 dtc_slice + FIXED ( 26352 193320 ) FS ;
    - u_slice_5 dtc_slice + FIXED ( 184464 193320 ) FS ;
    - u_slice_6 dtc_slice + FIXED ( 342576 193320 ) FS ;
    - u_slice_7 dtc_slice + FIXED ( 500688 193320 ) FS ;
END COMPONENTS
END DESIGN
