module bcast
  import dpu_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,

  input  logic                               bc_valid,
  input  logic                               bc_first,
  input  logic                               bc_last,
  input  logic                               bc_pass_first,
  input  logic [CHUNK_BITS-1:0]              bc_chunk,
  input  logic [ROW_BITS-1:0]                bc_row,
  input  logic [VEC_BITS-1:0]                act_data,
  input  logic [TILES-1:0]                   wt_we,
  input  logic [CHUNK_BITS-1:0]              wt_entry,
  input  logic [BEAT_BITS-1:0]               wt_data,
  input  logic [TILES-1:0]                   dr_req,
  input  logic [ROW_BITS-1:0]                dr_row,

  output logic [TILES-1:0]                   tile_bc_valid,
  output logic [TILES-1:0]                   tile_bc_first,
  output logic [TILES-1:0]                   tile_bc_last,
  output logic [TILES-1:0]                   tile_bc_pass_first,
  output logic [TILES-1:0][CHUNK_BITS-1:0]   tile_bc_chunk,
  output logic [TILES-1:0][ROW_BITS-1:0]     tile_bc_row,
  output logic [TILES-1:0][BEAT_BITS-1:0]    tile_bc_data,
  output logic [TILES-1:0]                   tile_wt_we,
  output logic [TILES-1:0]                   tile_dr_req,
  output logic [TILES-1:0][ROW_BITS-1:0]     tile_dr_row
);

  logic [CHUNK_BITS-1:0] chunk_in;
  logic [BEAT_BITS-1:0]  data_in;

  assign chunk_in = bc_valid ? bc_chunk : wt_entry;
  assign data_in = {wt_data[BEAT_BITS-1:VEC_BITS], bc_valid ? act_data : wt_data[VEC_BITS-1:0]};

  // One register copy per tile keeps each copy next to its tile.
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    logic                 data_clk;
    logic                 weight_clk;
    logic [BEAT_BITS-1:0] data_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        tile_bc_valid[t] <= 1'b0;
        tile_bc_first[t] <= 1'b0;
        tile_bc_last[t] <= 1'b0;
        tile_bc_pass_first[t] <= 1'b0;
        tile_bc_chunk[t] <= '0;
        tile_bc_row[t] <= '0;
        tile_wt_we[t] <= 1'b0;
        tile_dr_req[t] <= 1'b0;
        tile_dr_row[t] <= '0;
      end else begin
        tile_bc_valid[t] <= bc_valid;
        tile_bc_first[t] <= bc_first;
        tile_bc_last[t] <= bc_last;
        tile_bc_pass_first[t] <= bc_pass_first;
        tile_bc_chunk[t] <= chunk_in;
        tile_bc_row[t] <= bc_row;
        tile_wt_we[t] <= wt_we[t];
        tile_dr_req[t] <= dr_req[t];
        tile_dr_row[t] <= dr_row;
      end
    end

    clock_gate u_cg_data (
      .clk     (clk),
      .en      (bc_valid | wt_we[t] | ~rst_n),
      .test_en (scan_en),
      .gclk    (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_q[VEC_BITS-1:0] <= data_in[VEC_BITS-1:0];
    end

    // the upper half carries only weights, so it holds while activations
    // stream and its wires to the tile stay quiet
    clock_gate u_cg_weight (
      .clk     (clk),
      .en      (wt_we[t] | ~rst_n),
      .test_en (scan_en),
      .gclk    (weight_clk)
    );

    always_ff @(posedge weight_clk) begin
      data_q[BEAT_BITS-1:VEC_BITS] <= data_in[BEAT_BITS-1:VEC_BITS];
    end

    assign tile_bc_data[t] = data_q;
  end

endmodule
