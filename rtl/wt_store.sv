module wt_store
  import dpu_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // request, cycle 0
  input  logic                           read,
  input  logic                           write,
  input  logic [CHUNK_BITS-1:0]          entry,

  // write data, cycle 1
  input  logic [COLUMNS*VEC_BITS-1:0]    wdata,

  // read data, cycle 2
  output logic [COLUMNS*VEC_BITS-1:0]    rdata
);

  localparam int MACROS = COLUMNS * VEC_BITS / 64;

  logic                  access_q;
  logic                  write_q;
  logic [CHUNK_BITS-1:0] entry_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      access_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      access_q <= read | write;
      write_q <= write;
    end
  end

  always_ff @(posedge clk) begin
    if (read | write) begin
      entry_q <= entry;
    end
  end

  for (genvar k = 0; k < MACROS; k++) begin : g_macro
    sram_sp_256x64 u_sram (
      .clk     (clk),
      .rst     (rst),
      .scan_en (scan_en),
      .ce      (access_q),
      .we      (write_q),
      .addr    (entry_q),
      .wdata   (wdata[64*k +: 64]),
      .rdata   (rdata[64*k +: 64])
    );
  end

  // The hazard checks start once the reset has been held for four cycles, and
  // never judge the state that a register held before it, either at power-up
  // or after a scan shift, which leaves arbitrary values behind. From random
  // power-up values the reset pipeline from the top's synchronizer can pulse
  // for up to three cycles ahead of the real reset, with the top's state still
  // arbitrary. The flags have no other load, so synthesis drops them.
  logic [1:0] reset_cycles = '0;
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_cycles <= '0;
      checked <= 1'b0;
    end else if (rst) begin
      reset_cycles <= reset_cycles + 2'(reset_cycles != 2'd3);
      checked <= checked | (reset_cycles == 2'd3);
    end else begin
      reset_cycles <= '0;
    end
  end

  // a weight write and a chunk read never share a beat
  always_ff @(posedge clk) begin
    if (!rst && checked) begin
      assert (!(read && write))
        else $error("weight write and chunk read in one beat");
    end
  end

endmodule
