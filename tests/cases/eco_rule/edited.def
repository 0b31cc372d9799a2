VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_L + PLACED ( 1080 3240 ) N ;
END COMPONENTS
NONDEFAULTRULES 1 ;
    - CTS_NDR_0
      + LAYER M2 WIDTH 18 SPACING 36
      + LAYER M3 WIDTH 18 SPACING 36
    ;
END NONDEFAULTRULES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 2160 ) ( 10000 2160 ) ;
END SPECIALNETS
NETS 2 ;
    - clock ( u1 Y ) ( r1 CLK ) + USE CLOCK + NONDEFAULTRULE CTS_NDR_0
      + ROUTED M2 ( 1200 1300 ) ( 5600 * ) ;
    - moved ( u2 Y ) ( u3 A ) + USE SIGNAL ;
END NETS
END DESIGN
