module act_buf
  import dpu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 rd_en,
  input  logic                 rd_bank,
  input  logic [7:0]           rd_addr,
  output logic [VEC_BITS-1:0]  rd_data,

  input  logic                 even_writable,
  input  logic                 wr_even,
  input  logic                 wr_odd,
  input  logic [7:0]           wr_addr,
  input  logic [BEAT_BITS-1:0] wr_data
);

  logic                rd_even;
  logic                rd_odd;
  logic                ce_even;
  logic                ce_odd;
  logic [7:0]          addr_even;
  logic [7:0]          addr_odd;
  logic [VEC_BITS-1:0] even_data;
  logic [VEC_BITS-1:0] odd_data;
  logic                rd_bank_q;

  assign rd_even = rd_en & ~rd_bank;
  assign rd_odd = rd_en & rd_bank;

  // The address select follows the bank phase alone, so the queue head
  // decoding reaches only the enables.
  assign ce_even = rd_even | wr_even;
  assign addr_even = even_writable ? wr_addr : rd_addr;

  sram_sp_256x64 u_even_lo (
    .clk     (clk),
    .rst     (~rst_n),
    .scan_en (scan_en),
    .ce      (ce_even),
    .we      (wr_even),
    .addr    (addr_even),
    .wdata   (wr_data[63:0]),
    .rdata   (even_data[63:0])
  );

  sram_sp_256x64 u_even_hi (
    .clk     (clk),
    .rst     (~rst_n),
    .scan_en (scan_en),
    .ce      (ce_even),
    .we      (wr_even),
    .addr    (addr_even),
    .wdata   (wr_data[127:64]),
    .rdata   (even_data[127:64])
  );

  assign ce_odd = rd_odd | wr_odd;
  assign addr_odd = even_writable ? rd_addr : wr_addr;

  sram_sp_256x64 u_odd_lo (
    .clk     (clk),
    .rst     (~rst_n),
    .scan_en (scan_en),
    .ce      (ce_odd),
    .we      (wr_odd),
    .addr    (addr_odd),
    .wdata   (wr_data[191:128]),
    .rdata   (odd_data[63:0])
  );

  sram_sp_256x64 u_odd_hi (
    .clk     (clk),
    .rst     (~rst_n),
    .scan_en (scan_en),
    .ce      (ce_odd),
    .we      (wr_odd),
    .addr    (addr_odd),
    .wdata   (wr_data[255:192]),
    .rdata   (odd_data[127:64])
  );

  // read data select
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_bank_q <= 1'b0;
    end else if (rd_en) begin
      rd_bank_q <= rd_bank;
    end
  end

  assign rd_data = rd_bank_q ? odd_data : even_data;

  // The checks start once the reset has been held for four cycles, and never
  // judge the state that the registers held before it, which is arbitrary at
  // power-up until the synchronized reset arrives. From random power-up values
  // the synchronizer can pulse the reset for a cycle or two ahead of the real
  // one. The flags have no other load, so synthesis drops them.
  logic [1:0] reset_cycles = '0;
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 2'(reset_cycles != 2'd3);
      checked <= checked | (reset_cycles == 2'd3);
    end else begin
      reset_cycles <= '0;
    end
  end

  always @(posedge clk) begin
    if (rst_n && checked) begin
      assert (!(rd_even && wr_even)) else $error("act_buf: even bank read and written in one cycle");
      assert (!(rd_odd && wr_odd)) else $error("act_buf: odd bank read and written in one cycle");
      assert (!(wr_even && !even_writable)) else $error("act_buf: even bank written out of phase");
      assert (!(wr_odd && even_writable)) else $error("act_buf: odd bank written out of phase");
    end
  end

endmodule
