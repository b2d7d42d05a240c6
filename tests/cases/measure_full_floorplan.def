# ==============================================================================
# measure_full_floorplan.def : one row of 100 sites holding four flops
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dqe_channel ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2430 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1188 1080 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2268 1080 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3348 1080 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4428 1080 ) N ;
END COMPONENTS
END DESIGN
