module acc_loop
  import dpu_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,

  // next chunk and start of a row, cycle 4
  input  logic                                     load_start,
  input  logic                                     pass_first,
  input  logic [COLUMNS-1:0][REC_BITS-1:0]         parked,
  input  logic                                     next_valid,
  input  logic [COLUMNS-1:0][PEXP_BITS-1:0]        next_chunk_exp,

  // chunk, cycle 5
  input  logic                                     chunk_valid,
  input  logic                                     chunk_first,
  input  logic [COLUMNS-1:0][PEXP_BITS-1:0]        chunk_exp,
  input  logic [COLUMNS-1:0][CHUNK_WORD_BITS-1:0]  chunk_sum,
  input  logic [COLUMNS-1:0][CHUNK_WORD_BITS-1:0]  chunk_carry,
  input  logic [COLUMNS-1:0][3:0]                  chunk_flags,

  output logic [COLUMNS-1:0][REC_BITS-1:0]         record
);

  localparam int W = WORD_BITS;
  localparam int CW = CHUNK_WORD_BITS;

  logic start_clk;
  logic state_clk;
  logic align_clk;

  clock_gate u_cg_start (
    .clk     (clk),
    .en      (load_start | rst),
    .test_en (scan_en),
    .gclk    (start_clk)
  );

  clock_gate u_cg_state (
    .clk     (clk),
    .en      (chunk_valid | rst),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  clock_gate u_cg_align (
    .clk     (clk),
    .en      (next_valid | rst),
    .test_en (scan_en),
    .gclk    (align_clk)
  );

  for (genvar col = 0; col < COLUMNS; col++) begin : g_col

    logic [3:0]          start_flags_next;
    logic [EXP_BITS-1:0] start_exp_next;
    logic [W-1:0]        start_sum_raw;
    logic [W-1:0]        start_carry_raw;

    logic [3:0]          start_flags;
    logic [EXP_BITS-1:0] start_exp;
    logic [W-1:0]        start_sum;
    logic [W-1:0]        start_carry;

    logic [3:0]          state_flags;
    logic [EXP_BITS-1:0] state_exp;
    logic [W-1:0]        state_sum;
    logic [W-1:0]        state_carry;

    logic [3:0]          base_flags;
    logic [EXP_BITS-1:0] base_exp;
    logic [W-1:0]        base_sum;
    logic [W-1:0]        base_carry;

    logic                raise;
    logic [5:0]          record_shift;
    logic [4:0]          chunk_shift;

    logic [EXP_BITS-1:0] held_exp;
    logic [EXP_BITS-1:0] compare_exp;
    logic [EXP_BITS-1:0] up;
    logic [EXP_BITS:0]   down;
    logic                raise_next;
    logic [5:0]          record_shift_next;
    logic [4:0]          chunk_shift_next;

    logic [W-1:0]        chunk_sum_wide;
    logic [W-1:0]        chunk_carry_wide;
    logic [W:0]          sum_shifted;
    logic [W:0]          carry_shifted;
    logic [W:0]          x_shifted;
    logic [W:0]          y_shifted;
    logic                round_first;
    logic                round_second;
    logic [W-1:0]        sum_a;
    logic [W-1:0]        carry_a;
    logic [W-1:0]        term_x;
    logic [W-1:0]        term_y;
    logic [W-1:0]        half_sum;
    logic [W-1:0]        half_carry;
    logic [W-1:0]        next_sum;
    logic [W-1:0]        next_carry;
    logic [EXP_BITS-1:0] next_exp;
    logic [3:0]          next_flags;

    // start record, folded
    always_comb begin
      if (pass_first) begin
        start_flags_next = 4'b0001;
        start_exp_next = '0;
        start_sum_raw = '0;
        start_carry_raw = '0;
      end else begin
        start_flags_next = parked[col][REC_NAN:REC_NZERO];
        start_exp_next = parked[col][REC_E_LSB +: EXP_BITS];
        start_sum_raw = parked[col][REC_S_LSB +: W];
        start_carry_raw = parked[col][REC_C_LSB +: W];
      end
    end

    always_ff @(posedge start_clk) begin
      start_flags <= start_flags_next;
      start_exp <= start_exp_next;
      start_sum <= {start_sum_raw[W-1:W-2] + start_carry_raw[W-1:W-2], start_sum_raw[W-3:0]};
      start_carry <= {2'b00, start_carry_raw[W-3:0]};
    end

    // base record, the loop state folded
    always_comb begin
      if (chunk_first) begin
        base_flags = start_flags;
        base_exp = start_exp;
        base_sum = start_sum;
        base_carry = start_carry;
      end else begin
        base_flags = state_flags;
        base_exp = state_exp;
        base_sum = {state_sum[W-1:W-2] + state_carry[W-1:W-2], state_sum[W-3:0]};
        base_carry = {2'b00, state_carry[W-3:0]};
      end
    end

    // alignment, one bit wider to keep the last bit shifted out
    assign chunk_sum_wide = {{(W-CW){chunk_sum[col][CW-1]}}, chunk_sum[col]};
    assign chunk_carry_wide = {{(W-CW){1'b0}}, chunk_carry[col]};
    assign sum_shifted = $signed({base_sum, 1'b0}) >>> record_shift;
    assign carry_shifted = {base_carry, 1'b0} >> record_shift;
    assign x_shifted = $signed({chunk_sum_wide, 1'b0}) >>> chunk_shift;
    assign y_shifted = {chunk_carry_wide, 1'b0} >> chunk_shift;
    assign sum_a = sum_shifted[W:1];
    assign carry_a = carry_shifted[W:1];
    assign term_x = x_shifted[W:1];
    assign term_y = y_shifted[W:1];

    // Only one side is shifted in a step, so each pair of round bits has at
    // most one bit set. Adding the last bit shifted out rounds each word to
    // nearest, so that terms far below the record add nothing on average.
    assign round_first = sum_shifted[0] | x_shifted[0];
    assign round_second = carry_shifted[0] | y_shifted[0];

    // 4:2 compression, round bits in the free low bits of both carries
    assign half_sum = sum_a ^ carry_a ^ term_x;
    assign half_carry = {((sum_a[W-2:0] & carry_a[W-2:0]) | (sum_a[W-2:0] & term_x[W-2:0]) | (carry_a[W-2:0] & term_x[W-2:0])), round_first};
    assign next_sum = half_sum ^ half_carry ^ term_y;
    assign next_carry = {((half_sum[W-2:0] & half_carry[W-2:0]) | (half_sum[W-2:0] & term_y[W-2:0]) | (half_carry[W-2:0] & term_y[W-2:0])), round_second};

    assign next_exp = raise ? {1'b0, chunk_exp[col]} : base_exp;
    assign next_flags[3:1] = base_flags[3:1] | chunk_flags[col][3:1];
    assign next_flags[0] = base_flags[0] & chunk_flags[col][0];

    always_ff @(posedge state_clk) begin
      state_flags <= next_flags;
      state_exp <= next_exp;
      state_sum <= next_sum;
      state_carry <= next_carry;
    end

    assign record[col] = {state_flags, state_exp, state_carry, state_sum};

    // The shift amounts of the next chunk are set here, a cycle early, from the
    // exponent it will meet, to keep the compare out of the loop. Amounts are
    // capped at 63 and 31 places, which already clear either word.
    assign held_exp = chunk_valid ? next_exp : state_exp;
    assign compare_exp = load_start ? start_exp_next : held_exp;
    assign up = {1'b0, next_chunk_exp[col]} - compare_exp;
    assign down = {1'b0, compare_exp} - {2'b00, next_chunk_exp[col]};
    assign raise_next = down[EXP_BITS];
    assign record_shift_next = ~raise_next ? '0 : (|up[EXP_BITS-1:6]) ? '1 : up[5:0];
    assign chunk_shift_next = raise_next ? '0 : (|down[EXP_BITS-1:5]) ? '1 : down[4:0];

    always_ff @(posedge align_clk) begin
      raise <= raise_next;
      record_shift <= record_shift_next;
      chunk_shift <= chunk_shift_next;
    end

  end

endmodule
