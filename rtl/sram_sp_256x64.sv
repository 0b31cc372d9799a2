module sram_sp_256x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic gclk;

  // the macro is clocked only when accessed, and in reset
  clock_gate u_cg (
    .clk     (clk),
    .en      (ce | rst),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  fakeram_256x64 u_mem (
    .clk     (gclk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
