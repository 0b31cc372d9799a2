VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 3 ;
    - u1 INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u2 INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - u3 INVx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 2160 ) ( 10000 2160 ) ;
END SPECIALNETS
NETS 2 ;
    - held ( u1 Y ) ( u2 A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1300 ) ( 3300 * ) VIA23
      NEW M3 ( 3300 1300 ) ( * 1800 )
      NEW M2 ( 1200 1300 ) RECT ( -9 -9 9 9 ) ;
    - moved ( u2 Y ) ( u3 A ) + USE SIGNAL ;
END NETS
END DESIGN
