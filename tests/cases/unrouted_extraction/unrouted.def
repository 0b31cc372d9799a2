VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unrouted ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 FS DO 20 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - first INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - second INVx1_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
END COMPONENTS
PINS 2 ;
    - in + NET in + DIRECTION INPUT + USE SIGNAL ;
    - out + NET out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - in ( PIN in ) ( first A ) + USE SIGNAL ;
    - link ( first Y ) ( second A ) + USE SIGNAL ;
    - out ( second Y ) ( PIN out ) + USE SIGNAL ;
END NETS
END DESIGN
