module handoff_bad(clk, a, y);
  input clk;
  input [3:0] a;
  output y;

  wire all_set;
  wire held_n;

  AND4x1_ASAP7_75t_R all_and (
    .A(a[0]),
    .B(a[1]),
    .C(a[2]),
    .D(a[3]),
    .Y(all_set)
  );

  DFFHQNx1_ASAP7_75t_L held (
    .QN(held_n),
    .CLK(clk),
    .D(all_set)
  );

  INVx1_ASAP7_75t_R held_inv (
    .A(held_n),
    .Y(y)
  );
endmodule
