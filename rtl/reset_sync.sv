module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic stage1;
  logic stage2;

  // Assertion is synchronized like release, because every register behind
  // the output has a synchronous reset and would sample a raw edge as data.
  always_ff @(posedge clk) begin
    stage1 <= rst_n_in;
    stage2 <= stage1;
  end

  // scan controls the reset directly
  assign rst_n_out = test_mode ? rst_n_in : stage2;

endmodule
