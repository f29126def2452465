VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN siljan_txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1481 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 49680 N DO 1481 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - g_lane\[0\].u_token.u_sram.u_macro fakeram_256x64 + FIXED ( 0 4000 ) FN ;
    - g_lane\[0\].u_list.u_sram.u_macro fakeram7_256x32 + FIXED ( 19720 4000 ) FN ;
    - flop_0 SDFHx1_ASAP7_75t_L + PLACED ( 60000 0 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -12 -12 ) ( 12 12 )
        + PLACED ( 0 5000 ) E ;
END PINS
END DESIGN
