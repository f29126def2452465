VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN splice_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 1080 ) ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 40 BY 1 STEP 54 0 ;
VIAS 0 ;
END VIAS
COMPONENTS 3 ;
    - u_drive BUFx2_ASAP7_75t_R + PLACED ( 270 270 ) FS ;
    - u_load INVx2_ASAP7_75t_R + PLACED ( 1080 270 ) FS ;
    - eco_buf1 BUFx2_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 3 ;
    - eco_net1 ( u_load Y ) ( eco_buf1 A ) + USE SIGNAL ;
    - held_a ( u_drive Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 ( 477 405 ) ( 1161 * )
      NEW M1 ( 477 405 ) VIA12
      NEW M1 ( 1161 405 ) VIA12 ;
    - held_b ( u_drive A ) + USE SIGNAL ;
END NETS
END DESIGN
