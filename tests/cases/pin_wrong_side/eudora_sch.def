VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eudora_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 357480 92610 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 6540 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 90180 FS DO 6540 BY 1 STEP 54 0 ;
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 300 12 )
        + PLACED ( 0 46308 ) N ;
    - disp_valid + NET disp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 60012 0 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 300 )
        + PLACED ( 70012 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - disp_valid ( PIN disp_valid ) + USE SIGNAL ;
    - cmd_valid ( PIN cmd_valid ) + USE SIGNAL ;
END NETS
END DESIGN
