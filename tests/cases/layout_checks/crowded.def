# ============================================================================
# crowded.def  Core filled far past the planned utilization
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crowded ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 70 ;
    - u_0 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_1 BUFx2_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - u_2 BUFx2_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_3 BUFx2_ASAP7_75t_R + PLACED ( 810 0 ) N ;
    - u_4 BUFx2_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_5 BUFx2_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - u_6 BUFx2_ASAP7_75t_R + PLACED ( 1620 0 ) N ;
    - u_7 BUFx2_ASAP7_75t_R + PLACED ( 1890 0 ) N ;
    - u_8 BUFx2_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_9 BUFx2_ASAP7_75t_R + PLACED ( 2430 0 ) N ;
    - u_10 BUFx2_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - u_11 BUFx2_ASAP7_75t_R + PLACED ( 2970 0 ) N ;
    - u_12 BUFx2_ASAP7_75t_R + PLACED ( 3240 0 ) N ;
    - u_13 BUFx2_ASAP7_75t_R + PLACED ( 3510 0 ) N ;
    - u_14 BUFx2_ASAP7_75t_R + PLACED ( 3780 0 ) N ;
    - u_15 BUFx2_ASAP7_75t_R + PLACED ( 4050 0 ) N ;
    - u_16 BUFx2_ASAP7_75t_R + PLACED ( 4320 0 ) N ;
    - u_17 BUFx2_ASAP7_75t_R + PLACED ( 4590 0 ) N ;
    - u_18 BUFx2_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - u_19 BUFx2_ASAP7_75t_R + PLACED ( 270 270 ) FS ;
    - u_20 BUFx2_ASAP7_75t_R + PLACED ( 540 270 ) FS ;
    - u_21 BUFx2_ASAP7_75t_R + PLACED ( 810 270 ) FS ;
    - u_22 BUFx2_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - u_23 BUFx2_ASAP7_75t_R + PLACED ( 1350 270 ) FS ;
    - u_24 BUFx2_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
    - u_25 BUFx2_ASAP7_75t_R + PLACED ( 1890 270 ) FS ;
    - u_26 BUFx2_ASAP7_75t_R + PLACED ( 2160 270 ) FS ;
    - u_27 BUFx2_ASAP7_75t_R + PLACED ( 2430 270 ) FS ;
    - u_28 BUFx2_ASAP7_75t_R + PLACED ( 2700 270 ) FS ;
    - u_29 BUFx2_ASAP7_75t_R + PLACED ( 2970 270 ) FS ;
    - u_30 BUFx2_ASAP7_75t_R + PLACED ( 3240 270 ) FS ;
    - u_31 BUFx2_ASAP7_75t_R + PLACED ( 3510 270 ) FS ;
    - u_32 BUFx2_ASAP7_75t_R + PLACED ( 3780 270 ) FS ;
    - u_33 BUFx2_ASAP7_75t_R + PLACED ( 4050 270 ) FS ;
    - u_34 BUFx2_ASAP7_75t_R + PLACED ( 4320 270 ) FS ;
    - u_35 BUFx2_ASAP7_75t_R + PLACED ( 4590 270 ) FS ;
    - u_36 BUFx2_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - u_37 BUFx2_ASAP7_75t_R + PLACED ( 270 540 ) N ;
    - u_38 BUFx2_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_39 BUFx2_ASAP7_75t_R + PLACED ( 810 540 ) N ;
    - u_40 BUFx2_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
    - u_41 BUFx2_ASAP7_75t_R + PLACED ( 1350 540 ) N ;
    - u_42 BUFx2_ASAP7_75t_R + PLACED ( 1620 540 ) N ;
    - u_43 BUFx2_ASAP7_75t_R + PLACED ( 1890 540 ) N ;
    - u_44 BUFx2_ASAP7_75t_R + PLACED ( 2160 540 ) N ;
    - u_45 BUFx2_ASAP7_75t_R + PLACED ( 2430 540 ) N ;
    - u_46 BUFx2_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - u_47 BUFx2_ASAP7_75t_R + PLACED ( 2970 540 ) N ;
    - u_48 BUFx2_ASAP7_75t_R + PLACED ( 3240 540 ) N ;
    - u_49 BUFx2_ASAP7_75t_R + PLACED ( 3510 540 ) N ;
    - u_50 BUFx2_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
    - u_51 BUFx2_ASAP7_75t_R + PLACED ( 4050 540 ) N ;
    - u_52 BUFx2_ASAP7_75t_R + PLACED ( 4320 540 ) N ;
    - u_53 BUFx2_ASAP7_75t_R + PLACED ( 4590 540 ) N ;
    - u_54 BUFx2_ASAP7_75t_R + PLACED ( 0 810 ) FS ;
    - u_55 BUFx2_ASAP7_75t_R + PLACED ( 270 810 ) FS ;
    - u_56 BUFx2_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - u_57 BUFx2_ASAP7_75t_R + PLACED ( 810 810 ) FS ;
    - u_58 BUFx2_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - u_59 BUFx2_ASAP7_75t_R + PLACED ( 1350 810 ) FS ;
    - u_60 BUFx2_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
    - u_61 BUFx2_ASAP7_75t_R + PLACED ( 1890 810 ) FS ;
    - u_62 BUFx2_ASAP7_75t_R + PLACED ( 2160 810 ) FS ;
    - u_63 BUFx2_ASAP7_75t_R + PLACED ( 2430 810 ) FS ;
    - u_64 BUFx2_ASAP7_75t_R + PLACED ( 2700 810 ) FS ;
    - u_65 BUFx2_ASAP7_75t_R + PLACED ( 2970 810 ) FS ;
    - u_66 BUFx2_ASAP7_75t_R + PLACED ( 3240 810 ) FS ;
    - u_67 BUFx2_ASAP7_75t_R + PLACED ( 3510 810 ) FS ;
    - u_68 BUFx2_ASAP7_75t_R + PLACED ( 3780 810 ) FS ;
    - u_69 BUFx2_ASAP7_75t_R + PLACED ( 4050 810 ) FS ;
END COMPONENTS
END DESIGN
