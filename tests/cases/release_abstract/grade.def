VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN abstract_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 21600 ) ;
COMPONENTS 2 ;
    - u_mem fakeram_256x64 + FIXED ( 2160 4320 ) N ;
    - u_gate AND2x2_ASAP7_75t_R + PLACED ( 540 270 ) N ;
END COMPONENTS
END DESIGN
