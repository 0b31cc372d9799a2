VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 30000 ) ;
COMPONENTS 18 ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_inv2 INVx1_ASAP7_75t_SL + PLACED ( 1000 0 ) N ;
    - u_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - u_cg ICGx1_ASAP7_75t_L + PLACED ( 3000 0 ) N ;
    - clkbuf_0_clk BUFx2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - eco_hold2 BUFx2_ASAP7_75t_R + PLACED ( 6000 0 ) N ;
    - input1 BUFx2_ASAP7_75t_R + PLACED ( 7000 0 ) N ;
    - rebuffer3 BUFx2_ASAP7_75t_R + PLACED ( 8000 0 ) N ;
    - load_slew4 BUFx2_ASAP7_75t_R + PLACED ( 9000 0 ) N ;
    - spare_g00_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - spare_g00_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 11000 0 ) N ;
    - _5_ TIELOx1_ASAP7_75t_L + PLACED ( 12000 0 ) N ;
    - u_mem fakeram_256x64 + PLACED ( 13000 0 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + PLACED ( 14000 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 15000 0 ) N ;
    - FILLER_0_2 DECAPx1_ASAP7_75t_R + PLACED ( 16000 0 ) N ;
    - mystery7 BUFx2_ASAP7_75t_R + PLACED ( 17000 0 ) N ;
END COMPONENTS
END DESIGN
