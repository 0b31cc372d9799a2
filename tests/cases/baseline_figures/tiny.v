module tiny (clk, in_a, out_y);
  input clk;
  input in_a;
  output out_y;
  wire n1;

  INVx1_ASAP7_75t_R u_inv (
  );
  INVx1_ASAP7_75t_R u_inv2 (
  );
  DFFHQNx1_ASAP7_75t_L u_reg (
  );
  ICGx1_ASAP7_75t_L u_cg (
  );
  TIELOx1_ASAP7_75t_L _5_ (
  );
  fakeram_256x64 u_mem (
  );
endmodule
