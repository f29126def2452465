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
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER ;
    - VSS ( * VSS ) + USE GROUND ;
    - held_b + USE SIGNAL ;
END SPECIALNETS
NETS 3 ;
    - eco_net1 ( u_load Y ) ( eco_buf1 A ) + USE SIGNAL
      + ROUTED M2 ( 1251 477 ) ( 1665 * )
      NEW M1 ( 1251 477 ) VIA12
      NEW M1 ( 1665 477 ) VIA12 ;
    - held_a ( u_drive Y ) ( u_load A ) + USE SIGNAL
      + ROUTED M2 ( 477 405 ) ( 1161 * )
      NEW M1 ( 477 405 ) VIA12
      NEW M1 ( 1161 405 ) VIA12 ;
    - held_b ( u_drive A ) + USE SIGNAL ;
END NETS
END DESIGN
