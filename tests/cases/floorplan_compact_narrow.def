VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN siljan_txs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 207360 129600 ) ;
ROW ROW_0 asap7sc7p5t 0 0 FS DO 3840 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 129330 N DO 3840 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - g_lane\[0\].u_token.u_sram.u_macro fakeram_256x64 + FIXED ( 0 83232 ) FN ;
    - g_lane\[0\].u_list.u_sram.u_macro fakeram7_256x32 + FIXED ( 21720 83232 ) FN ;
    - g_lane\[1\].u_token.u_sram.u_macro fakeram_256x64 + FIXED ( 35080 83232 ) FN ;
    - g_lane\[1\].u_list.u_sram.u_macro fakeram7_256x32 + FIXED ( 56800 83232 ) FN ;
    - g_lane\[2\].u_token.u_sram.u_macro fakeram_256x64 + FIXED ( 0 4344 ) S ;
    - g_lane\[2\].u_list.u_sram.u_macro fakeram7_256x32 + FIXED ( 21720 4344 ) S ;
    - g_lane\[3\].u_token.u_sram.u_macro fakeram_256x64 + FIXED ( 35080 4344 ) S ;
    - g_lane\[3\].u_list.u_sram.u_macro fakeram7_256x32 + FIXED ( 56800 4344 ) S ;
    - g_lane\[0\].u_desc.u_sram.u_macro fakeram_256x128 + FIXED ( 117980 0 ) N ;
    - g_lane\[1\].u_desc.u_sram.u_macro fakeram_256x128 + FIXED ( 141200 0 ) N ;
    - g_lane\[2\].u_desc.u_sram.u_macro fakeram_256x128 + FIXED ( 165920 0 ) N ;
    - g_lane\[3\].u_desc.u_sram.u_macro fakeram_256x128 + FIXED ( 190640 0 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
