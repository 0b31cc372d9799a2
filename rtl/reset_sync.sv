module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;
  logic bypass;

  // Assertion is synchronized like release, because every register behind
  // the output has a synchronous reset and would sample a raw edge as data.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // Scan controls the reset directly. The bypass is a kit cell of its own, so
  // that synthesis cannot merge it with the selection: with test_mode at 0 its
  // output is a constant, and the raw reset reaches nothing but stage1.
  AND2x2_ASAP7_75t_L u_bypass (
    .A (test_mode),
    .B (rst_n_in),
    .Y (bypass)
  );

  assign rst_n_out = (~test_mode & stage2) | bypass;

endmodule
