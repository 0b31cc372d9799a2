VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 4320 ) ;
COMPONENTS 16 ;
    - u_inv0 INVx2_ASAP7_75t_R + PLACED ( 540 270 ) N ;
    - u_inv1 INVx2_ASAP7_75t_R + PLACED ( 864 270 ) N ;
    - u_nand0 NAND2x1_ASAP7_75t_R + PLACED ( 1188 270 ) N ;
    - u_fa0 FAx1_ASAP7_75t_L + PLACED ( 1620 270 ) N ;
    - u_fa1 FAx1_ASAP7_75t_L + PLACED ( 2916 270 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 4212 270 ) N ;
    - u_reg0 SDFHx1_ASAP7_75t_L + PLACED ( 540 1350 ) FS ;
    - u_fa2 FAx1_ASAP7_75t_SL + PLACED ( 3780 1350 ) FS ;
    - u_fa3 FAx1_ASAP7_75t_SL + PLACED ( 5076 1350 ) FS ;
    - u_xor0 XOR2x1_ASAP7_75t_SL + PLACED ( 6372 1350 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + PLACED ( 0 1350 ) FS ;
    - FILLER_0_0 DECAPx10_ASAP7_75t_R + SOURCE DIST + PLACED ( 5508 270 ) N ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 5400 270 ) N ;
    - FILLER_1_0 DECAPx4_ASAP7_75t_L + SOURCE DIST + PLACED ( 7668 1350 ) FS ;
    - FILLER_1_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 8316 1350 ) FS ;
END COMPONENTS
END DESIGN
