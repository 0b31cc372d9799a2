VERSION 5.8 ;
DESIGN dpu_cluster ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 5 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_res_buf.u_cg_low.u_icg ICGx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_res_buf.pair_low\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - u_job_seq.phase$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - _100_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - cfg_clk + NET cfg_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - cfg_clk ( PIN cfg_clk ) + USE CLOCK ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_res_buf.u_cg_low.u_icg CLK ) ( u_job_seq.phase$_DFF_P_ CLK ) + USE CLOCK ;
    - gated ( u_res_buf.u_cg_low.u_icg GCLK ) ( u_res_buf.pair_low\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - phase ( u_job_seq.phase$_DFF_P_ QN ) ( _100_ A ) ( u_job_seq.phase$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
