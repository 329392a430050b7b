VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 64000 ) ;

ROW short_row asap7sc7p5t 1080 2160 N DO 200 BY 1 STEP 54 0 ;
ROW long_row asap7sc7p5t 1080 2430 FS DO 700 BY 1 STEP 54 0 ;

COMPONENTS 4 ;
- ram fakeregfile_128x64 + FIXED ( 5000 20000 ) W ;
- lone INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
- tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
- crowded BUFx2_ASAP7_75t_R + PLACED ( 20000 19000 ) N ;
END COMPONENTS

PINS 1 ;
- uop_valid[0] + NET uop_valid[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M3 ( -9 0 ) ( 9 500 )
  + PLACED ( 20000 63500 ) N ;
END PINS

NETS 1 ;
- uop_valid[0] ( PIN uop_valid[0] ) ( lone A ) ;
END NETS

END DESIGN
