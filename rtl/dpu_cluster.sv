module dpu_cluster
  import dpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,

  input  logic                  op_valid,
  output logic                  op_ready,
  input  logic                  op_kind,
  input  logic [BEAT_BITS-1:0]  op_data,

  output logic                  res_valid,
  input  logic                  res_ready,
  output logic [RES_BITS-1:0]   res_data,

  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [3:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [TOP_CHAINS-1:0] scan_in,
  output logic [TOP_CHAINS-1:0] scan_out
);

  // resets
  logic core_rst_sync_n;
  logic core_rst_n;
  logic cfg_rst_sync_n;
  logic cfg_rst_core_n;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_sync_n)
  );

  // The tiles take the reset through two more registers. The top's units are
  // held in reset until the tiles leave it, so that no drain data or
  // write-back that a tile returns from before its reset reaches them.
  logic [1:0] core_rst_tail;

  always_ff @(posedge clk) begin
    core_rst_tail <= {core_rst_tail[0], core_rst_sync_n};
  end

  assign core_rst_n = core_rst_sync_n & core_rst_tail[1];

  reset_sync u_rst_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_sync_n)
  );

  // The copy in clk is released only after the cfg_clk side has been cleared,
  // so a request still held there when the reset ends is never taken.
  reset_sync u_rst_cfg_core (
    .clk       (clk),
    .rst_n_in  (cfg_rst_n & cfg_rst_sync_n),
    .test_mode (test_mode),
    .rst_n_out (cfg_rst_core_n)
  );

  // register port
  logic                  start;
  logic [ROW_BITS-1:0]   rows_m1;
  logic [CHUNK_BITS-1:0] chunks_m1;
  logic [PASS_BITS-1:0]  passes_m1;
  logic                  busy;
  logic                  draining;
  logic                  kind_error;
  logic                  job_done;

  reg_port u_reg_port (
    .cfg_clk        (cfg_clk),
    .cfg_rst_n      (cfg_rst_sync_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .cfg_rst_core_n (cfg_rst_core_n),
    .scan_en        (scan_en),
    .start          (start),
    .rows_m1        (rows_m1),
    .chunks_m1      (chunks_m1),
    .passes_m1      (passes_m1),
    .busy           (busy),
    .draining       (draining),
    .kind_error     (kind_error),
    .job_done       (job_done)
  );

  // operand link
  logic                 rx_enable;
  logic                 head_pop;
  logic                 head_valid;
  logic                 head_kind;
  logic [BEAT_BITS-1:0] head_data;

  op_rx u_op_rx (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_kind    (op_kind),
    .op_data    (op_data),
    .rx_enable  (rx_enable),
    .head_pop   (head_pop),
    .head_valid (head_valid),
    .head_kind  (head_kind),
    .head_data  (head_data)
  );

  // sequencer
  logic                  ab_rd_en;
  logic                  ab_rd_bank;
  logic [7:0]            ab_rd_addr;
  logic                  ab_even_writable;
  logic                  ab_wr_even;
  logic                  ab_wr_odd;
  logic [7:0]            ab_wr_addr;
  logic                  bc_valid;
  logic                  bc_first;
  logic                  bc_last;
  logic                  bc_pass_first;
  logic [CHUNK_BITS-1:0] bc_chunk;
  logic [ROW_BITS-1:0]   bc_row;
  logic [TILES-1:0]      wt_we;
  logic [CHUNK_BITS-1:0] wt_entry;
  logic [TILES-1:0]      wb_done;
  logic                  beat_read;
  logic [TILES-1:0]      dr_req;
  logic [ROW_BITS-1:0]   dr_row;
  logic                  dr_last;

  job_seq u_job_seq (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start         (start),
    .rows_m1       (rows_m1),
    .chunks_m1     (chunks_m1),
    .passes_m1     (passes_m1),
    .busy          (busy),
    .draining      (draining),
    .kind_error    (kind_error),
    .head_valid    (head_valid),
    .head_kind     (head_kind),
    .head_pop      (head_pop),
    .rx_enable     (rx_enable),
    .ab_rd_en      (ab_rd_en),
    .ab_rd_bank    (ab_rd_bank),
    .ab_rd_addr    (ab_rd_addr),
    .ab_even_writable (ab_even_writable),
    .ab_wr_even    (ab_wr_even),
    .ab_wr_odd     (ab_wr_odd),
    .ab_wr_addr    (ab_wr_addr),
    .bc_valid      (bc_valid),
    .bc_first      (bc_first),
    .bc_last       (bc_last),
    .bc_pass_first (bc_pass_first),
    .bc_chunk      (bc_chunk),
    .bc_row        (bc_row),
    .wt_we         (wt_we),
    .wt_entry      (wt_entry),
    .wb_done       (wb_done),
    .beat_read     (beat_read),
    .dr_req        (dr_req),
    .dr_row        (dr_row),
    .dr_last       (dr_last)
  );

  // activation buffer
  logic [VEC_BITS-1:0] act_data;

  act_buf u_act_buf (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .rd_en   (ab_rd_en),
    .rd_bank (ab_rd_bank),
    .rd_addr (ab_rd_addr),
    .rd_data (act_data),
    .even_writable (ab_even_writable),
    .wr_even (ab_wr_even),
    .wr_odd  (ab_wr_odd),
    .wr_addr (ab_wr_addr),
    .wr_data (head_data)
  );

  // broadcast registers
  logic [TILES-1:0]                  tile_bc_valid;
  logic [TILES-1:0]                  tile_bc_first;
  logic [TILES-1:0]                  tile_bc_last;
  logic [TILES-1:0]                  tile_bc_pass_first;
  logic [TILES-1:0][CHUNK_BITS-1:0]  tile_bc_chunk;
  logic [TILES-1:0][ROW_BITS-1:0]    tile_bc_row;
  logic [TILES-1:0][BEAT_BITS-1:0]   tile_bc_data;
  logic [TILES-1:0]                  tile_wt_we;
  logic [TILES-1:0]                  tile_dr_req;
  logic [TILES-1:0][ROW_BITS-1:0]    tile_dr_row;
  logic [TILES-1:0]                  tile_dr_valid;
  logic [TILES-1:0][ROW_REC_BITS-1:0] tile_dr_data;

  bcast u_bcast (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .bc_valid           (bc_valid),
    .bc_first           (bc_first),
    .bc_last            (bc_last),
    .bc_pass_first      (bc_pass_first),
    .bc_chunk           (bc_chunk),
    .bc_row             (bc_row),
    .act_data           (act_data),
    .wt_we              (wt_we),
    .wt_entry           (wt_entry),
    .wt_data            (head_data),
    .dr_req             (dr_req),
    .dr_row             (dr_row),
    .tile_bc_valid      (tile_bc_valid),
    .tile_bc_first      (tile_bc_first),
    .tile_bc_last       (tile_bc_last),
    .tile_bc_pass_first (tile_bc_pass_first),
    .tile_bc_chunk      (tile_bc_chunk),
    .tile_bc_row        (tile_bc_row),
    .tile_bc_data       (tile_bc_data),
    .tile_wt_we         (tile_wt_we),
    .tile_dr_req        (tile_dr_req),
    .tile_dr_row        (tile_dr_row)
  );

  // tile resets, one register each
  logic [TILES-1:0] tile_rst_n;

  always_ff @(posedge clk) begin
    tile_rst_n <= {TILES{core_rst_sync_n}};
  end

  // tiles, west to east
  dpu_tile u_tile0 (
    .clk           (clk),
    .rst_n         (tile_rst_n[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:2]),
    .scan_out      (scan_out[3:2]),
    .bc_valid      (tile_bc_valid[0]),
    .bc_first      (tile_bc_first[0]),
    .bc_last       (tile_bc_last[0]),
    .bc_pass_first (tile_bc_pass_first[0]),
    .bc_chunk      (tile_bc_chunk[0]),
    .bc_row        (tile_bc_row[0]),
    .bc_data       (tile_bc_data[0]),
    .wt_we         (tile_wt_we[0]),
    .dr_req        (tile_dr_req[0]),
    .dr_row        (tile_dr_row[0]),
    .wb_done       (wb_done[0]),
    .dr_valid      (tile_dr_valid[0]),
    .dr_data       (tile_dr_data[0])
  );

  dpu_tile u_tile1 (
    .clk           (clk),
    .rst_n         (tile_rst_n[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[5:4]),
    .scan_out      (scan_out[5:4]),
    .bc_valid      (tile_bc_valid[1]),
    .bc_first      (tile_bc_first[1]),
    .bc_last       (tile_bc_last[1]),
    .bc_pass_first (tile_bc_pass_first[1]),
    .bc_chunk      (tile_bc_chunk[1]),
    .bc_row        (tile_bc_row[1]),
    .bc_data       (tile_bc_data[1]),
    .wt_we         (tile_wt_we[1]),
    .dr_req        (tile_dr_req[1]),
    .dr_row        (tile_dr_row[1]),
    .wb_done       (wb_done[1]),
    .dr_valid      (tile_dr_valid[1]),
    .dr_data       (tile_dr_data[1])
  );

  dpu_tile u_tile2 (
    .clk           (clk),
    .rst_n         (tile_rst_n[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:6]),
    .scan_out      (scan_out[7:6]),
    .bc_valid      (tile_bc_valid[2]),
    .bc_first      (tile_bc_first[2]),
    .bc_last       (tile_bc_last[2]),
    .bc_pass_first (tile_bc_pass_first[2]),
    .bc_chunk      (tile_bc_chunk[2]),
    .bc_row        (tile_bc_row[2]),
    .bc_data       (tile_bc_data[2]),
    .wt_we         (tile_wt_we[2]),
    .dr_req        (tile_dr_req[2]),
    .dr_row        (tile_dr_row[2]),
    .wb_done       (wb_done[2]),
    .dr_valid      (tile_dr_valid[2]),
    .dr_data       (tile_dr_data[2])
  );

  dpu_tile u_tile3 (
    .clk           (clk),
    .rst_n         (tile_rst_n[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[9:8]),
    .scan_out      (scan_out[9:8]),
    .bc_valid      (tile_bc_valid[3]),
    .bc_first      (tile_bc_first[3]),
    .bc_last       (tile_bc_last[3]),
    .bc_pass_first (tile_bc_pass_first[3]),
    .bc_chunk      (tile_bc_chunk[3]),
    .bc_row        (tile_bc_row[3]),
    .bc_data       (tile_bc_data[3]),
    .wt_we         (tile_wt_we[3]),
    .dr_req        (tile_dr_req[3]),
    .dr_row        (tile_dr_row[3]),
    .wb_done       (wb_done[3]),
    .dr_valid      (tile_dr_valid[3]),
    .dr_data       (tile_dr_data[3])
  );

  // drain and result link
  logic        sum_valid;
  logic        sum_col;
  logic        sum_last;
  logic [63:0] sum_data;

  drain_norm u_drain_norm (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .issue         (|dr_req),
    .issue_last    (dr_last),
    .tile_dr_valid (tile_dr_valid),
    .tile_dr_data  (tile_dr_data),
    .sum_valid     (sum_valid),
    .sum_col       (sum_col),
    .sum_last      (sum_last),
    .sum_data      (sum_data)
  );

  res_buf u_res_buf (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .sum_valid (sum_valid),
    .sum_col   (sum_col),
    .sum_last  (sum_last),
    .sum_data  (sum_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .beat_read (beat_read),
    .job_done  (job_done)
  );

  // top chains are stitched after synthesis
  assign scan_out[1:0] = 2'b00;

endmodule
