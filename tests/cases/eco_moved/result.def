VERSION 5.8 ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 4 ;
    - _11_ INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
    - _12_ NAND2x1_ASAP7_75t_L + PLACED ( 1566 1080 ) N ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
    - FILLER_1_1 FILLER_ASAP7_75t_L + PLACED ( 2484 1080 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( _11_ Y ) ( spare_g00_nand2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 1200 1269 ) ( 2300 * )
      NEW M1 ( 1200 1269 ) VIA12
      NEW M1 ( 2300 1269 ) VIA12 ;
    - n2 ( _12_ Y ) ( spare_g00_nand2_0 A ) + USE SIGNAL
      + ROUTED M2 ( 1700 1161 ) ( 2200 * )
      NEW M1 ( 1700 1161 ) VIA12
      NEW M1 ( 2200 1161 ) VIA12 ;
    - n3 ( _11_ A ) + USE SIGNAL ;
END NETS
END DESIGN
