module dpu_cluster (clk, status, flag_in, status_out);
  input clk;
  input [1:0] status;
  input flag_in;
  output status_out;

  wire status_q;
  wire status_n;
  wire \u_reg_port.metal_rev[0] ;
  wire \u_reg_port.u_metal_rev.high[0] ;
  wire spare_g00_tie;

  DFFHQNx1_ASAP7_75t_L \u_reg_port.status_q$_DFF_P_  (.CLK(clk), .D(status[0]), .QN(status_q));
  INVx1_ASAP7_75t_L _101_ (.A(status_q), .Y(status_n));
  BUFx2_ASAP7_75t_L _102_ (.A(status_n), .Y(status_out));
  TIEHIx1_ASAP7_75t_L \u_reg_port.u_metal_rev.g_bit[0].u_tie_hi  (.H(\u_reg_port.u_metal_rev.high[0] ));
  TIELOx1_ASAP7_75t_L \u_reg_port.u_metal_rev.g_bit[0].u_tie_lo  (.L(\u_reg_port.metal_rev[0] ));
  AND2x2_ASAP7_75t_L _103_ (.A(\u_reg_port.metal_rev[0] ), .B(flag_in), .Y());
  TIELOx1_ASAP7_75t_L spare_g00_tie_0 (.L(spare_g00_tie));
  NAND2x1_ASAP7_75t_L spare_g00_nand2_0 (.A(spare_g00_tie), .B(spare_g00_tie));
  NAND2x1_ASAP7_75t_L spare_g00_nand2_1 (.A(spare_g00_tie), .B(spare_g00_tie));
  DFFHQNx1_ASAP7_75t_L spare_g00_dff_0 (.CLK(clk), .D(spare_g00_tie));
endmodule
