VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN siljan_txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 49680 N DO 1481 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - g_lane\[0\].u_token.u_sram.u_macro fakeram_256x64 + FIXED ( 0 8000 ) E ;
    - g_lane\[0\].u_list.u_sram.u_macro fakeram7_256x32 + FIXED ( 46000 8000 ) N ;
    - g_lane\[0\].u_desc.u_sram.u_macro fakeram_256x128 + FIXED ( 50000 0 ) FN ;
    - flop_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 0 0 ) FS ;
END COMPONENTS
PINS 2 ;
    - gnt_valid[0] + NET gnt_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 25000 ) E ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 80000 50000 ) W ;
END PINS
END DESIGN
