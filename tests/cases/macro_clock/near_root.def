VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN near_root ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 54000 54000 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 2160 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - mem fakeram_256x64 + PLACED ( 20000 8000 ) N ;
    - gate ICGx1_ASAP7_75t_L + PLACED ( 8640 1080 ) FS ;
    - root_buf BUFx12_ASAP7_75t_L + PLACED ( 1080 2160 ) N ;
    - reg DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 1080 ) FS ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - en + NET en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( root_buf A ) + USE CLOCK ;
    - clk_root ( root_buf Y ) ( gate CLK ) ( reg CLK ) + USE CLOCK ;
    - en ( PIN en ) ( reg D ) ( gate ENA ) ( gate SE ) + USE SIGNAL ;
    - mem_clk ( gate GCLK ) ( mem clk ) + USE CLOCK ;
END NETS
END DESIGN
