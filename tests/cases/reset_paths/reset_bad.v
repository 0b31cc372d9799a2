module reset_bad(clk, rst_n, start, busy);
  input clk;
  input rst_n;
  input start;
  output busy;

  wire one;
  wire stage1_qn;
  wire stage1_q;
  wire stage2_qn;
  wire core_rst_n;
  wire busy_d;
  wire busy_qn;

  TIEHIx1_ASAP7_75t_R tie_high (
    .H(one)
  );

  DFFASRHQNx1_ASAP7_75t_R \u_rst_core.stage1$_DFF_PN0_  (
    .QN(stage1_qn),
    .CLK(clk),
    .D(one),
    .RESETN(rst_n),
    .SETN(one)
  );

  INVx1_ASAP7_75t_R stage1_inv (
    .A(stage1_qn),
    .Y(stage1_q)
  );

  DFFASRHQNx1_ASAP7_75t_R \u_rst_core.stage2$_DFF_PN0_  (
    .QN(stage2_qn),
    .CLK(clk),
    .D(stage1_q),
    .RESETN(rst_n),
    .SETN(one)
  );

  INVx1_ASAP7_75t_R stage2_inv (
    .A(stage2_qn),
    .Y(core_rst_n)
  );

  AND2x2_ASAP7_75t_R busy_and (
    .A(core_rst_n),
    .B(start),
    .Y(busy_d)
  );

  DFFHQNx1_ASAP7_75t_R \busy$_SDFF_PN0_  (
    .QN(busy_qn),
    .CLK(clk),
    .D(busy_d)
  );

  INVx1_ASAP7_75t_R busy_inv (
    .A(busy_qn),
    .Y(busy)
  );
endmodule
