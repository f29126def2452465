VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN siljan_txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 80 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 0 0 ) FS ;
    - flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 0 ) FS ;
    - flop_2 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 0 ) FS ;
    - flop_3 SDFHx1_ASAP7_75t_SL + PLACED ( 0 270 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 270 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_SL + PLACED ( 2700 270 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_SL + PLACED ( 0 540 ) FS ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 1350 540 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
