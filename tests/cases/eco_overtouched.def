VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN siljan_txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 8640 1080 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 FS DO 160 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 N DO 160 BY 1 STEP 54 0 ;
COMPONENTS 48 ;
    - _1000_ NAND2xp5_ASAP7_75t_R + PLACED ( 0 0 ) FS ;
    - _1001_ INVx1_ASAP7_75t_L + PLACED ( 864 0 ) FS ;
    - _1002_ AO21x1_ASAP7_75t_R + PLACED ( 1728 0 ) FS ;
    - _1003_ BUFx4_ASAP7_75t_R + PLACED ( 2592 0 ) FS ;
    - _1004_ SDFHx1_ASAP7_75t_L + PLACED ( 3456 0 ) FS ;
    - _1005_ NOR2xp33_ASAP7_75t_R + PLACED ( 4320 0 ) FS ;
    - _1006_ AND2x2_ASAP7_75t_L + PLACED ( 5184 0 ) FS ;
    - _1007_ OR2x2_ASAP7_75t_R + PLACED ( 6048 0 ) FS ;
    - _1008_ NAND2xp5_ASAP7_75t_R + PLACED ( 6912 0 ) FS ;
    - _1009_ INVx1_ASAP7_75t_L + PLACED ( 7776 0 ) FS ;
    - _1010_ AO21x1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - _1011_ BUFx2_ASAP7_75t_R + PLACED ( 864 270 ) N ;
    - _1012_ SDFHx1_ASAP7_75t_L + PLACED ( 1728 270 ) N ;
    - _1013_ NOR2xp33_ASAP7_75t_R + PLACED ( 2592 270 ) N ;
    - _1014_ AND2x2_ASAP7_75t_L + PLACED ( 3456 270 ) N ;
    - _1015_ OR2x2_ASAP7_75t_R + PLACED ( 4320 270 ) N ;
    - _1016_ NAND2xp5_ASAP7_75t_R + PLACED ( 5184 270 ) N ;
    - _1017_ INVx1_ASAP7_75t_L + PLACED ( 6156 270 ) N ;
    - _1018_ AO21x1_ASAP7_75t_R + PLACED ( 6912 270 ) N ;
    - _1019_ BUFx2_ASAP7_75t_R + PLACED ( 7776 270 ) N ;
    - _1020_ SDFHx1_ASAP7_75t_L + PLACED ( 0 540 ) FS ;
    - _1021_ NOR2xp33_ASAP7_75t_R + PLACED ( 864 540 ) FS ;
    - _1022_ AND2x2_ASAP7_75t_L + PLACED ( 1728 540 ) FS ;
    - _1023_ OR2x2_ASAP7_75t_R + PLACED ( 2592 540 ) FS ;
    - _1024_ NAND2xp5_ASAP7_75t_R + PLACED ( 3456 540 ) FS ;
    - _1025_ INVx1_ASAP7_75t_L + PLACED ( 4320 540 ) FS ;
    - _1026_ AO21x1_ASAP7_75t_R + PLACED ( 5184 540 ) FS ;
    - _1027_ BUFx2_ASAP7_75t_R + PLACED ( 6048 540 ) FS ;
    - _1028_ SDFHx1_ASAP7_75t_L + PLACED ( 6912 540 ) FS ;
    - _1029_ NOR2xp33_ASAP7_75t_R + PLACED ( 7776 540 ) FS ;
    - _1030_ AND2x2_ASAP7_75t_L + PLACED ( 0 810 ) N ;
    - _1031_ OR2x2_ASAP7_75t_R + PLACED ( 864 810 ) N ;
    - _1032_ NAND2xp5_ASAP7_75t_R + PLACED ( 1728 810 ) N ;
    - _1033_ INVx1_ASAP7_75t_L + PLACED ( 2592 810 ) N ;
    - _1034_ AO21x1_ASAP7_75t_R + PLACED ( 3456 810 ) N ;
    - _1035_ BUFx2_ASAP7_75t_R + PLACED ( 4320 810 ) N ;
    - _1036_ SDFHx1_ASAP7_75t_L + PLACED ( 5184 810 ) N ;
    - _1037_ NOR2xp33_ASAP7_75t_R + PLACED ( 6048 810 ) N ;
    - _1038_ AND2x2_ASAP7_75t_L + PLACED ( 6912 810 ) N ;
    - _1039_ OR2x2_ASAP7_75t_R + PLACED ( 7776 810 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 8100 0 ) FS ;
    - TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_L + PLACED ( 8400 0 ) FS ;
    - TAPCELL_ROW_1_1 TAPCELL_ASAP7_75t_L + PLACED ( 8400 270 ) N ;
    - TAPCELL_ROW_2_2 TAPCELL_ASAP7_75t_L + PLACED ( 8400 540 ) FS ;
    - TAPCELL_ROW_3_3 TAPCELL_ASAP7_75t_L + PLACED ( 8400 810 ) N ;
    - FILLER_1_151 DECAPx2_ASAP7_75t_R + PLACED ( 8154 270 ) N ;
    - FILLER_2_151 DECAPx2_ASAP7_75t_R + PLACED ( 8154 540 ) FS ;
    - FILLER_3_151 DECAPx2_ASAP7_75t_R + PLACED ( 8154 810 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
