VERSION 5.8 ;
DESIGN req_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 5 ;
    - u_and AND2x2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - u_inv INVx2_ASAP7_75t_SL + PLACED ( 2080 1080 ) N ;
    - u_buf BUFx2_ASAP7_75t_L + PLACED ( 3080 1080 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 4080 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 8080 1080 ) N ;
END COMPONENTS
END DESIGN
