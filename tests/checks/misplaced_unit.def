VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN req_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250020 126090 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 4590 BY 1 STEP 54 0 ;
ROW ROW_458 asap7sc7p5t 1080 124740 FS DO 4590 BY 1 STEP 54 0 ;
REGIONS 6 ;
    - intake ( 1080 78570 ) ( 13068 116910 ) ;
    - fwd_fft ( 13068 39960 ) ( 109350 73170 ) ;
    - bin_stage ( 128034 1080 ) ( 142344 10260 ) ( 20088 1080 ) ( 128034 39960 ) ;
    - inv_fft ( 218214 1080 ) ( 248940 58860 ) ( 181494 1080 ) ( 218214 39960 ) ( 142344 1080 ) ( 181494 10260 ) ;
    - tail ( 218214 58860 ) ( 248940 90180 ) ;
    - adapt ( 128034 39960 ) ( 146070 125010 ) ( 181494 39960 ) ( 199476 125010 ) ( 128034 10260 ) ( 181494 39960 ) ;
END REGIONS
COMPONENTS 6 ;
    - u_intake.take_grid\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5022 95040 ) N ;
    - u_fwd_fft.transform.stage3.combined_re\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 50058 55080 ) N ;
    - u_bin_stage.u_merge.twiddle_re\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 74952 20250 ) N ;
    - u_inv_fft.transform.stage3.combined_re\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 30024 45090 ) N ;
    - u_tail.out_data\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 240030 70200 ) N ;
    - u_adapt.operand_a_re\[2\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 137052 90180 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + FIXED ( 3000 0 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) ( u_intake.take_grid\[0\]$_DFF_P_ CLK ) ( u_inv_fft.transform.stage3.combined_re\[0\]$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
