VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpu_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 401328 250830 ) ;
COMPONENTS 4 ;
    - u_tile0 dpu_tile + FIXED ( 6912 74790 ) N ;
    - u_tile1 dpu_tile + FIXED ( 106272 74790 ) N ;
    - u_tile2 dpu_tile + FIXED ( 205632 74790 ) N ;
    - u_tile3 dpu_tile + FIXED ( 305856 74790 ) N ;
END COMPONENTS
END DESIGN
