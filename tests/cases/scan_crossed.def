VERSION 5.8 ;
DESIGN siljan_txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 8 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_reset_sync.first$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
END COMPONENTS
NETS 18 ;
    - scan_in_0 ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0 ( flop_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - clk ( flop_0 CLK ) ( flop_1 CLK ) ( flop_2 CLK ) ( u_reset_sync.first$_DFF_P_ CLK ) ( flop_4 CLK ) ( flop_5 CLK ) ( flop_6 CLK ) ( flop_7 CLK ) ( PIN clk ) + USE SIGNAL ;
    - scan_in_1 ( PIN scan_in[1] ) ( flop_1 SI ) + USE SIGNAL ;
    - chain_1 ( flop_1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in_2 ( PIN scan_in[2] ) ( flop_2 SI ) + USE SIGNAL ;
    - chain_2 ( flop_2 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in_3 ( PIN scan_in[3] ) ( u_reset_sync.first$_DFF_P_ SI ) + USE SIGNAL ;
    - chain_3 ( u_reset_sync.first$_DFF_P_ QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in_4 ( PIN scan_in[4] ) ( flop_4 SI ) + USE SIGNAL ;
    - chain_4 ( flop_4 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in_5 ( PIN scan_in[5] ) ( flop_5 SI ) + USE SIGNAL ;
    - chain_5 ( flop_5 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in_6 ( PIN scan_in[6] ) ( flop_6 SI ) + USE SIGNAL ;
    - chain_6 ( flop_6 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in_7 ( PIN scan_in[7] ) ( flop_7 SI ) + USE SIGNAL ;
    - chain_7 ( flop_7 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - pclk ( PIN pclk ) + USE SIGNAL ;
END NETS
END DESIGN
