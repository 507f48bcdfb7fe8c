VERSION 5.8 ;
DESIGN vagos_disp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 8000 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_tile0 vagos_tile + FIXED ( 1000 1000 ) N ;
    - u_tile1 vagos_tile + FIXED ( 13700 1000 ) N ;
    - u_tile2 vagos_tile + FIXED ( 26400 1000 ) N ;
    - u_tile3 vagos_tile + FIXED ( 39100 1000 ) N ;
    - u_tile4 vagos_tile + FIXED ( 1000 6000 ) FS ;
    - u_tile5 vagos_tile + FIXED ( 13700 6000 ) FS ;
    - u_tile6 vagos_tile + FIXED ( 26400 6000 ) FS ;
    - u_tile7 vagos_tile + FIXED ( 39100 6000 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 54000 270 ) N ;
    - stall_q SDFHx1_ASAP7_75t_R + PLACED ( 200 270 ) N ;
    - clamp AND2x2_ASAP7_75t_R + PLACED ( 1800 270 ) N ;
    - spine_buffer BUFx2_ASAP7_75t_L + PLACED ( 2400 270 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 3000 270 ) N ;
END COMPONENTS
END DESIGN
