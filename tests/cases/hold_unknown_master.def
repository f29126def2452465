VERSION 5.8 ;
DESIGN siljan_txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 2000 ) ;
COMPONENTS 3 ;
    - ff_a SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - ff_b SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - hold1 BUFx2_ASAP7_6t_R + SOURCE TIMING + PLACED ( 1500 0 ) N ;
END COMPONENTS
NETS 2 ;
    - q_a ( ff_a QN ) ( hold1 A ) + USE SIGNAL ;
    - hold_1 ( hold1 Y ) ( ff_b SI ) + USE SIGNAL ;
END NETS
END DESIGN
