module dpu_tile
  import dpu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [TILE_CHAINS-1:0]       scan_in,
  output logic [TILE_CHAINS-1:0]       scan_out,

  // broadcast
  input  logic                         bc_valid,
  input  logic                         bc_first,
  input  logic                         bc_last,
  input  logic                         bc_pass_first,
  input  logic [CHUNK_BITS-1:0]        bc_chunk,
  input  logic [ROW_BITS-1:0]          bc_row,
  input  logic [BEAT_BITS-1:0]         bc_data,
  input  logic                         wt_we,

  // drain
  input  logic                         dr_req,
  input  logic [ROW_BITS-1:0]          dr_row,
  output logic                         wb_done,
  output logic                         dr_valid,
  output logic [ROW_REC_BITS-1:0]      dr_data
);

  localparam int STAGES = 7;

  logic                          rst_n_q;
  logic                          rst;

  logic                          weight_write0;
  logic [CHUNK_BITS-1:0]         chunk0;
  logic [BEAT_BITS-1:0]          data0;
  logic                          drain0;
  logic [ROW_BITS-1:0]           drain_row0;

  logic [STAGES-1:0]             valid;
  logic [STAGES-2:0]             first;
  logic [STAGES-1:0]             last;
  logic [STAGES-2:0]             pass_first;
  logic [STAGES-1:0][ROW_BITS-1:0] row;

  logic                          data0_clk;
  logic                          data1_clk;
  logic                          weight1_clk;
  logic                          act2_clk;
  logic [BEAT_BITS-1:0]          data1;
  logic [VEC_BITS-1:0]           act2;
  logic [COLUMNS*VEC_BITS-1:0]   weight2;

  logic [COLUMNS-1:0][LANES-1:0][15:0]           product;
  logic [COLUMNS-1:0][LANES-1:0][PEXP_BITS-1:0]  product_exp;
  logic [COLUMNS-1:0][LANES-1:0]                 product_sign;
  logic [COLUMNS-1:0][LANES-1:0]                 product_nan;
  logic [COLUMNS-1:0][LANES-1:0]                 product_inf;
  logic [COLUMNS-1:0][LANES-1:0]                 product_zero;

  logic [COLUMNS-1:0][PEXP_BITS-1:0]             early_exp;
  logic [COLUMNS-1:0][PEXP_BITS-1:0]             chunk_exp;
  logic [COLUMNS-1:0][CHUNK_WORD_BITS-1:0]       chunk_sum;
  logic [COLUMNS-1:0][CHUNK_WORD_BITS-1:0]       chunk_carry;
  logic [COLUMNS-1:0][3:0]                       chunk_flags;

  logic [ROW_REC_BITS-1:0]       parked;
  logic [ROW_REC_BITS-1:0]       record;

  assign scan_out = '0;

  // input register
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  assign rst = ~rst_n_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid[0] <= 1'b0;
      first[0] <= 1'b0;
      last[0] <= 1'b0;
      pass_first[0] <= 1'b0;
      weight_write0 <= 1'b0;
      drain0 <= 1'b0;
    end else begin
      valid[0] <= bc_valid;
      first[0] <= bc_first;
      last[0] <= bc_last;
      pass_first[0] <= bc_pass_first;
      weight_write0 <= wt_we;
      drain0 <= dr_req;
    end
  end

  always_ff @(posedge clk) begin
    row[0] <= bc_row;
    chunk0 <= bc_chunk;
    data0[VEC_BITS-1:0] <= bc_data[VEC_BITS-1:0];
    drain_row0 <= dr_row;
  end

  // The upper half of a beat carries only weights, so it is taken only with
  // a weight write and holds while activations stream.
  clock_gate u_cg_data0 (
    .clk     (clk),
    .en      (wt_we | rst),
    .test_en (scan_en),
    .gclk    (data0_clk)
  );

  always_ff @(posedge data0_clk) begin
    data0[BEAT_BITS-1:VEC_BITS] <= bc_data[BEAT_BITS-1:VEC_BITS];
  end

  // stage flags
  always_ff @(posedge clk) begin
    if (rst) begin
      valid[STAGES-1:1] <= '0;
      first[STAGES-2:1] <= '0;
      last[STAGES-1:1] <= '0;
      pass_first[STAGES-2:1] <= '0;
    end else begin
      valid[STAGES-1:1] <= valid[STAGES-2:0];
      first[STAGES-2:1] <= first[STAGES-3:0];
      last[STAGES-1:1] <= last[STAGES-2:0];
      pass_first[STAGES-2:1] <= pass_first[STAGES-3:0];
    end
  end

  for (genvar s = 1; s < STAGES; s++) begin : g_row
    always_ff @(posedge clk) begin
      if (valid[s-1]) begin
        row[s] <= row[s-1];
      end
    end
  end

  // beat data for the weight write and the activation
  clock_gate u_cg_data1 (
    .clk     (clk),
    .en      (valid[0] | weight_write0 | rst),
    .test_en (scan_en),
    .gclk    (data1_clk)
  );

  always_ff @(posedge data1_clk) begin
    data1[VEC_BITS-1:0] <= data0[VEC_BITS-1:0];
  end

  clock_gate u_cg_weight1 (
    .clk     (clk),
    .en      (weight_write0 | rst),
    .test_en (scan_en),
    .gclk    (weight1_clk)
  );

  always_ff @(posedge weight1_clk) begin
    data1[BEAT_BITS-1:VEC_BITS] <= data0[BEAT_BITS-1:VEC_BITS];
  end

  clock_gate u_cg_act2 (
    .clk     (clk),
    .en      (valid[1] | rst),
    .test_en (scan_en),
    .gclk    (act2_clk)
  );

  always_ff @(posedge act2_clk) begin
    act2 <= data1[VEC_BITS-1:0];
  end

  wt_store u_wt_store (
    .clk     (clk),
    .rst     (rst),
    .scan_en (scan_en),
    .read    (valid[0]),
    .write   (weight_write0),
    .entry   (chunk0),
    .wdata   (data1[COLUMNS*VEC_BITS-1:0]),
    .rdata   (weight2)
  );

  mul u_mul (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .valid2       (valid[2]),
    .activation   (act2),
    .weight       (weight2),
    .product      (product),
    .product_exp  (product_exp),
    .product_sign (product_sign),
    .product_nan  (product_nan),
    .product_inf  (product_inf),
    .product_zero (product_zero)
  );

  align_csa u_align_csa (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .valid3       (valid[3]),
    .valid4       (valid[4]),
    .product      (product),
    .product_exp  (product_exp),
    .product_sign (product_sign),
    .product_nan  (product_nan),
    .product_inf  (product_inf),
    .product_zero (product_zero),
    .early_exp    (early_exp),
    .chunk_exp    (chunk_exp),
    .chunk_sum    (chunk_sum),
    .chunk_carry  (chunk_carry),
    .chunk_flags  (chunk_flags)
  );

  acc_loop u_acc_loop (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .load_start      (valid[4] & first[4]),
    .pass_first      (pass_first[4]),
    .parked          (parked),
    .next_valid      (valid[4]),
    .next_chunk_exp  (early_exp),
    .chunk_valid     (valid[5]),
    .chunk_first     (first[5]),
    .chunk_exp       (chunk_exp),
    .chunk_sum       (chunk_sum),
    .chunk_carry     (chunk_carry),
    .chunk_flags     (chunk_flags),
    .record          (record)
  );

  acc_store u_acc_store (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .switch_read  (valid[0] & first[0] & ~pass_first[0]),
    .switch_row   (row[0]),
    .drain_read   (drain0),
    .drain_row    (drain_row0),
    .parked       (parked),
    .parked_use   (valid[5] & first[5] & ~pass_first[5]),
    .write_back   (valid[6] & last[6]),
    .write_row    (row[6]),
    .write_record (record),
    .drain_valid  (dr_valid),
    .drain_data   (dr_data),
    .write_done   (wb_done)
  );

endmodule
