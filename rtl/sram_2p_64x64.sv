module sram_2p_64x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ren,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata
);

  logic rclk;
  logic wclk;

  // each port is clocked only when used, and in reset
  clock_gate u_cg_read (
    .clk     (clk),
    .en      (ren | rst),
    .test_en (scan_en),
    .gclk    (rclk)
  );

  clock_gate u_cg_write (
    .clk     (clk),
    .en      (wen | rst),
    .test_en (scan_en),
    .gclk    (wclk)
  );

  // whole-word writes only
  fakeregfile_64x64 u_mem (
    .rclk      (rclk),
    .ren_in    (ren),
    .raddr_in  (raddr),
    .rdata_out (rdata),
    .wclk      (wclk),
    .wen_in    (wen),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
