VERSION 5.8 ;
DESIGN vagos_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 50 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 50 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 540 ) FS ;
    - flop SDFHx1_ASAP7_75t_R + PLACED ( 108 270 ) N ;
    - buffer BUFx2_ASAP7_75t_R + PLACED ( 1458 270 ) N ;
    - inverter_0 INVx1_ASAP7_75t_SL + PLACED ( 108 540 ) FS ;
    - inverter_1 INVx1_ASAP7_75t_SL + PLACED ( 270 540 ) FS ;
    - gate AND2x2_ASAP7_75t_L + PLACED ( 432 540 ) FS ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1728 270 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 1836 270 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 756 540 ) FS ;
END COMPONENTS
END DESIGN
