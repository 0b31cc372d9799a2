VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dpu_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 19 ;
- u_logic_0 INVx1_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- u_logic_1 NAND2x1_ASAP7_75t_L + PLACED ( 2160 1080 ) N ;
- u_logic_2 DFFHQNx1_ASAP7_75t_L + PLACED ( 3240 1350 ) FS ;
- u_logic_3 BUFx2_ASAP7_75t_L + PLACED ( 5400 1080 ) N ;
- spare_g00_tie_0 TIELOx1_ASAP7_75t_L + PLACED ( 10800 5400 ) N ;
- spare_g00_dff_0 DFFHQNx1_ASAP7_75t_L + PLACED ( 10962 5400 ) N ;
- spare_g00_dff_1 DFFHQNx1_ASAP7_75t_L + PLACED ( 10800 5670 ) FS ;
- spare_g00_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 12042 5400 ) N ;
- spare_g00_nand2_1 NAND2x1_ASAP7_75t_L + PLACED ( 11880 5670 ) FS ;
- spare_g00_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 12852 5400 ) N ;
- spare_g00_xor2_0 XOR2x1_ASAP7_75t_L + PLACED ( 12690 5670 ) FS ;
- spare_g00_inv_0 INVx1_ASAP7_75t_L + PLACED ( 13824 5400 ) N ;
- spare_g00_inv_1 INVx1_ASAP7_75t_L + PLACED ( 13824 5670 ) FS ;
- spare_g00_buf_0 BUFx2_ASAP7_75t_L + PLACED ( 14310 5400 ) N ;
- u_reg_port.u_metal_rev.g_bit\[0\].u_tie_hi TIEHIx1_ASAP7_75t_L + FIXED ( 2160 8100 ) N ;
- u_reg_port.u_metal_rev.g_bit\[0\].u_tie_lo TIELOx1_ASAP7_75t_L + FIXED ( 2376 8100 ) N ;
- u_reg_port.u_metal_rev.g_bit\[1\].u_tie_hi TIEHIx1_ASAP7_75t_L + FIXED ( 4320 8100 ) N ;
- u_reg_port.u_metal_rev.g_bit\[1\].u_tie_lo TIELOx1_ASAP7_75t_L + FIXED ( 4482 8100 ) N ;
- u_read_mux INVx1_ASAP7_75t_L + PLACED ( 3240 8100 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 6 ;
- clk ( PIN clk ) ( u_logic_2 CLK ) ( spare_g00_dff_0 CLK ) ( spare_g00_dff_1 CLK ) + USE SIGNAL ;
- spare_g00_tie ( spare_g00_tie_0 L ) ( spare_g00_dff_0 D ) ( spare_g00_dff_1 D ) ( spare_g00_nand2_0 A )
  ( spare_g00_nand2_0 B ) ( spare_g00_nand2_1 A ) ( spare_g00_nor2_0 A ) ( spare_g00_nor2_0 B )
  ( spare_g00_xor2_0 A ) ( spare_g00_xor2_0 B ) ( spare_g00_inv_0 A ) ( spare_g00_inv_1 A ) ( spare_g00_buf_0 A ) + USE SIGNAL ;
- n1 ( u_logic_0 Y ) ( u_logic_1 A ) ( spare_g00_nand2_1 B ) + USE SIGNAL ;
- n2 ( spare_g00_inv_1 Y ) ( u_logic_1 B ) + USE SIGNAL ;
- n3 ( u_logic_1 Y ) ( u_logic_2 D ) ( u_logic_3 A ) + USE SIGNAL ;
- rev0 ( u_reg_port.u_metal_rev.g_bit\[0\].u_tie_hi H ) ( u_read_mux A ) + USE SIGNAL ;
END NETS
END DESIGN
