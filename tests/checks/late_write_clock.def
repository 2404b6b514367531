VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN late_write_clock ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 26 ;
    - u_ram fakeregfile_128x64 + PLACED ( 40000 10000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_L + PLACED ( 30024 10260 ) N ;
    - write_delay_0 BUFx2_ASAP7_75t_L + PLACED ( 5022 20250 ) N ;
    - write_delay_1 BUFx2_ASAP7_75t_L + PLACED ( 6102 20250 ) N ;
    - write_delay_2 BUFx2_ASAP7_75t_L + PLACED ( 7182 20250 ) N ;
    - write_delay_3 BUFx2_ASAP7_75t_L + PLACED ( 8262 20250 ) N ;
    - write_delay_4 BUFx2_ASAP7_75t_L + PLACED ( 9342 20250 ) N ;
    - write_delay_5 BUFx2_ASAP7_75t_L + PLACED ( 10422 20250 ) N ;
    - write_delay_6 BUFx2_ASAP7_75t_L + PLACED ( 11502 20250 ) N ;
    - write_delay_7 BUFx2_ASAP7_75t_L + PLACED ( 12582 20250 ) N ;
    - write_delay_8 BUFx2_ASAP7_75t_L + PLACED ( 13662 20250 ) N ;
    - write_delay_9 BUFx2_ASAP7_75t_L + PLACED ( 14742 20250 ) N ;
    - write_delay_10 BUFx2_ASAP7_75t_L + PLACED ( 15822 20250 ) N ;
    - write_delay_11 BUFx2_ASAP7_75t_L + PLACED ( 16902 20250 ) N ;
    - write_delay_12 BUFx2_ASAP7_75t_L + PLACED ( 17982 20250 ) N ;
    - write_delay_13 BUFx2_ASAP7_75t_L + PLACED ( 19062 20250 ) N ;
    - write_delay_14 BUFx2_ASAP7_75t_L + PLACED ( 20142 20250 ) N ;
    - write_delay_15 BUFx2_ASAP7_75t_L + PLACED ( 21222 20250 ) N ;
    - write_delay_16 BUFx2_ASAP7_75t_L + PLACED ( 22302 20250 ) N ;
    - write_delay_17 BUFx2_ASAP7_75t_L + PLACED ( 23382 20250 ) N ;
    - write_delay_18 BUFx2_ASAP7_75t_L + PLACED ( 24462 20250 ) N ;
    - write_delay_19 BUFx2_ASAP7_75t_L + PLACED ( 25542 20250 ) N ;
    - write_delay_20 BUFx2_ASAP7_75t_L + PLACED ( 26622 20250 ) N ;
    - write_delay_21 BUFx2_ASAP7_75t_L + PLACED ( 27702 20250 ) N ;
    - write_delay_22 BUFx2_ASAP7_75t_L + PLACED ( 28782 20250 ) N ;
    - write_delay_23 BUFx2_ASAP7_75t_L + PLACED ( 29862 20250 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 100 )
        + FIXED ( 3036 0 ) N ;
END PINS
NETS 25 ;
    - clk ( PIN clk ) ( u_ram rclk ) ( u_flop CLK ) ( write_delay_0 A ) + USE SIGNAL ;
    - write_clock_0 ( write_delay_0 Y ) ( write_delay_1 A ) + USE SIGNAL ;
    - write_clock_1 ( write_delay_1 Y ) ( write_delay_2 A ) + USE SIGNAL ;
    - write_clock_2 ( write_delay_2 Y ) ( write_delay_3 A ) + USE SIGNAL ;
    - write_clock_3 ( write_delay_3 Y ) ( write_delay_4 A ) + USE SIGNAL ;
    - write_clock_4 ( write_delay_4 Y ) ( write_delay_5 A ) + USE SIGNAL ;
    - write_clock_5 ( write_delay_5 Y ) ( write_delay_6 A ) + USE SIGNAL ;
    - write_clock_6 ( write_delay_6 Y ) ( write_delay_7 A ) + USE SIGNAL ;
    - write_clock_7 ( write_delay_7 Y ) ( write_delay_8 A ) + USE SIGNAL ;
    - write_clock_8 ( write_delay_8 Y ) ( write_delay_9 A ) + USE SIGNAL ;
    - write_clock_9 ( write_delay_9 Y ) ( write_delay_10 A ) + USE SIGNAL ;
    - write_clock_10 ( write_delay_10 Y ) ( write_delay_11 A ) + USE SIGNAL ;
    - write_clock_11 ( write_delay_11 Y ) ( write_delay_12 A ) + USE SIGNAL ;
    - write_clock_12 ( write_delay_12 Y ) ( write_delay_13 A ) + USE SIGNAL ;
    - write_clock_13 ( write_delay_13 Y ) ( write_delay_14 A ) + USE SIGNAL ;
    - write_clock_14 ( write_delay_14 Y ) ( write_delay_15 A ) + USE SIGNAL ;
    - write_clock_15 ( write_delay_15 Y ) ( write_delay_16 A ) + USE SIGNAL ;
    - write_clock_16 ( write_delay_16 Y ) ( write_delay_17 A ) + USE SIGNAL ;
    - write_clock_17 ( write_delay_17 Y ) ( write_delay_18 A ) + USE SIGNAL ;
    - write_clock_18 ( write_delay_18 Y ) ( write_delay_19 A ) + USE SIGNAL ;
    - write_clock_19 ( write_delay_19 Y ) ( write_delay_20 A ) + USE SIGNAL ;
    - write_clock_20 ( write_delay_20 Y ) ( write_delay_21 A ) + USE SIGNAL ;
    - write_clock_21 ( write_delay_21 Y ) ( write_delay_22 A ) + USE SIGNAL ;
    - write_clock_22 ( write_delay_22 Y ) ( write_delay_23 A ) + USE SIGNAL ;
    - write_clock_23 ( write_delay_23 Y ) ( u_ram wclk ) + USE SIGNAL ;
END NETS
END DESIGN
