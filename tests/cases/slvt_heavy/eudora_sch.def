VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eudora_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 540 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_L + PLACED ( 0 540 ) FS ;
    - fast_0 INVx2_ASAP7_75t_SL + PLACED ( 216 270 ) N ;
    - fast_1 BUFx2_ASAP7_75t_SL + PLACED ( 540 270 ) N ;
    - fast_2 NAND2x1_ASAP7_75t_SL + PLACED ( 972 270 ) N ;
    - fast_3 BUFx2_ASAP7_75t_SL + PLACED ( 216 540 ) FS ;
    - fast_4 INVx2_ASAP7_75t_SL + PLACED ( 540 540 ) FS ;
    - fast_5 INVx1_ASAP7_75t_SL + PLACED ( 864 540 ) FS ;
    - slow_0 INVx2_ASAP7_75t_L + PLACED ( 1512 270 ) N ;
    - slow_1 BUFx2_ASAP7_75t_L + PLACED ( 1512 540 ) FS ;
END COMPONENTS
END DESIGN
