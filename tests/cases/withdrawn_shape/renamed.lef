# ============================================================================
# renamed.lef  The withdrawn macro's outline under another name
# ============================================================================
VERSION 5.7 ;
BUSBITCHARS "[]" ;

MACRO spare_block
  FOREIGN spare_block 0 0 ;
  SYMMETRY X Y R90 ;
  SIZE 16.720 BY 84.000 ;
  CLASS BLOCK ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.048 0.024 0.072 ;
    END
  END clk
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 16.720 84.000 ;
  END
END spare_block

END LIBRARY
