VERSION 5.8 ;
DESIGN vagos_disp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 8000 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 1000 BY 1 STEP 54 0 ;
END DESIGN
