VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hold_count ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 5400 ) ;
ROW ROW_0 asap7sc7p5t 0 1080 FS DO 200 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 1350 N DO 200 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 540 1080 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
    - ff1 SDFHx1_ASAP7_75t_R + PLACED ( 1620 1080 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) FS ;
    - inv1 INVx1_ASAP7_75t_R + PLACED ( 3780 1080 ) FS ;
    - ff2 SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) FS ;
    - hold5 BUFx2_ASAP7_75t_R + PLACED ( 2700 1350 ) N ;
    - hold6 BUFx2_ASAP7_75t_R + PLACED ( 3780 1350 ) N ;
    - nand1 NAND2x1_ASAP7_75t_R + PLACED ( 4320 1350 ) N ;
    - ff3 SDFHx1_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 16 ;
    - clk ( PIN clk ) ( ff1 CLK ) ( ff2 CLK ) ( ff3 CLK ) + USE CLOCK ;
    - d_in ( PIN d_in ) ( input1 A ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( ff1 SE ) ( ff2 SE ) ( ff3 SE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( hold5 A ) + USE SIGNAL ;
    - in_buffered ( input1 Y ) ( hold1 A ) ( nand1 B ) + USE SIGNAL ;
    - in_delayed ( hold1 Y ) ( ff1 D ) + USE SIGNAL ;
    - first_qn ( ff1 QN ) ( hold2 A ) ( hold3 A ) ( hold6 A ) + USE SIGNAL ;
    - first_delayed ( hold2 Y ) ( inv1 A ) + USE SIGNAL ;
    - first_q ( inv1 Y ) ( ff2 D ) + USE SIGNAL ;
    - floating ( hold3 Y ) + USE SIGNAL ;
    - shift ( ff2 QN ) ( hold4 A ) + USE SIGNAL ;
    - shift_delayed ( hold4 Y ) ( ff1 SI ) + USE SIGNAL ;
    - scan_in_delayed ( hold5 Y ) ( ff2 SI ) ( ff3 SI ) + USE SIGNAL ;
    - gate_in ( hold6 Y ) ( nand1 A ) + USE SIGNAL ;
    - gated ( nand1 Y ) ( ff3 D ) + USE SIGNAL ;
    - q_out ( ff3 QN ) ( PIN q_out ) + USE SIGNAL ;
END NETS
END DESIGN
