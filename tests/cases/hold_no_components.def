VERSION 5.8 ;
DESIGN siljan_txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 2000 ) ;
NETS 2 ;
    - q_a ( ff_a QN ) ( hold1 A ) + USE SIGNAL ;
    - hold_1 ( hold1 Y ) ( ff_b SI ) + USE SIGNAL ;
END NETS
END DESIGN
