VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN req_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_response fakeram_256x64 + FIXED ( 20000 40000 ) E ;
    - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + FIXED ( 90000 99900 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( 0 -12 ) ( 100 12 )
        + FIXED ( 99900 50000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + FIXED ( 5000 100 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + FIXED ( 8000 100 ) S ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( flop_1 CLK ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( flop_0 D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( flop_0 QN ) + USE SIGNAL ;
END NETS
END DESIGN
