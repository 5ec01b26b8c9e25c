VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eudora_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 540 ) FS ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 108 270 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 270 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 270 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_L + PLACED ( 108 540 ) FS ;
    - flop_4 DFFHQNx1_ASAP7_75t_L + PLACED ( 1188 540 ) FS ;
    - flop_5 DFFHQNx1_ASAP7_75t_L + PLACED ( 2268 540 ) FS ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 3348 270 ) N ;
END COMPONENTS
END DESIGN
