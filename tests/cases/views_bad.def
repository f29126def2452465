VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN siljan_txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 1481 BY 1 STEP 54 0 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -200 -16 ) ( 200 16 )
        + PLACED ( 200 5008 ) N ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 25004 ) E ;
    - enq_valid + NET enq_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20004 ) E ;
    - gnt_valid[0] + NET gnt_valid[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 79958 30004 ) W ;
END PINS
END DESIGN
