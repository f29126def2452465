VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN siljan_txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 14 ;
    - u_mem fakeram7_256x32 + FIXED ( 0 0 ) N ;
    - ff_a SDFHx1_ASAP7_75t_R + PLACED ( 30000 0 ) N ;
    - ff_b SDFHx1_ASAP7_75t_R + PLACED ( 30000 270 ) FS ;
    - ff_c SDFHx1_ASAP7_75t_R + PLACED ( 30000 540 ) N ;
    - ff_d SDFHx1_ASAP7_75t_R + PLACED ( 30000 810 ) FS ;
    - gate_a AND2x2_ASAP7_75t_R + PLACED ( 31000 0 ) N ;
    - buffer_a BUFx2_ASAP7_75t_R + PLACED ( 31000 270 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 32000 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 32000 270 ) FS ;
    - hold3 BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 32000 540 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 32000 810 ) FS ;
    - hold5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 33000 0 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 33000 270 ) FS ;
    - hold7 BUFx2_ASAP7_75t_R + SOURCE TIMING
      + PLACED ( 33000 540 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - out0 + NET out0 + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( u_mem clk ) ( ff_a CLK ) ( ff_b CLK ) ( ff_c CLK )
      ( ff_d CLK ) + USE CLOCK ;
    - q_a ( ff_a QN ) ( hold1 A ) ( hold3 A ) ( hold4 A ) ( hold5 A ) ( hold7 A ) + USE SIGNAL ;
    - hold_1 ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - hold_2 ( hold2 Y ) ( ff_b SI ) + USE SIGNAL ;
    - hold_3 ( hold3 Y ) ( u_mem wd_in[0] ) + USE SIGNAL ;
    - hold_4 ( hold4 Y ) ( gate_a A ) + USE SIGNAL ;
    - gate_y ( gate_a Y ) ( buffer_a A ) + USE SIGNAL ;
    - buffer_y ( buffer_a Y ) ( u_mem wd_in[1] ) + USE SIGNAL ;
    - hold_5 ( hold5 Y ) ( ff_c SI ) ( hold6 A ) + USE SIGNAL ;
    - out0 ( hold6 Y ) ( PIN out0 ) + USE SIGNAL ;
    - hold_7 ( hold7 Y ) ( ff_d D )
      + USE SIGNAL
      + ROUTED M2 ( 33100 600 ) ( 30100 * ) ;
END NETS
END DESIGN
