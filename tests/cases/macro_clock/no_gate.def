VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN no_gate ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 54000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 2160 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - mem fakeram_256x64 + PLACED ( 20000 8000 ) N ;
    - root_buf BUFx12_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( root_buf A ) + USE CLOCK ;
    - mem_clk ( root_buf Y ) ( mem clk ) + USE CLOCK ;
END NETS
END DESIGN
