# ============================================================================
# slice_block.lef  Outline of the slice as a block, for the cases
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dtc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN dtc_slice 0 0 ;
  SIZE 148.284 BY 144.45 ;
END dtc_slice

END LIBRARY
