module drain_norm
  import dpu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  input  logic                                issue,
  input  logic                                issue_last,
  input  logic [TILES-1:0]                    tile_dr_valid,
  input  logic [TILES-1:0][ROW_REC_BITS-1:0]  tile_dr_data,

  output logic                                sum_valid,
  output logic                                sum_col,
  output logic                                sum_last,
  output logic [63:0]                         sum_data
);

  // cycles from a drain request leaving the sequencer to dr_valid at the tile
  // outputs: one at the broadcast register, S0 and the three-cycle tile read
  localparam int RETURN_DELAY = 5;

  // cycles from the sign and magnitude stage to the head and tail results
  localparam int HEAD_DONE = 5;
  localparam int TAIL_DONE = 9;

  localparam logic [31:0] QNAN = 32'h7FC0_0000;
  localparam logic [31:0] PINF = 32'h7F80_0000;
  localparam logic [31:0] NINF = 32'hFF80_0000;

  function automatic logic [5:0] msb_index(input logic [WORD_BITS-1:0] value);
    msb_index = '0;
    for (int i = 0; i < WORD_BITS; i++) begin
      if (value[i]) begin
        msb_index = 6'(i);
      end
    end
  endfunction

  // request tags, matched to the returning data
  logic [RETURN_DELAY-1:0] tag_valid;
  logic [RETURN_DELAY-1:0] tag_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_last <= '0;
    end else begin
      tag_valid <= {tag_valid[RETURN_DELAY-2:0], issue};
      tag_last <= {tag_last[RETURN_DELAY-2:0], issue_last};
    end
  end

  // capture of the returned row pair
  logic                    any_valid;
  logic [ROW_REC_BITS-1:0] merged;
  logic                    cap_clk;
  logic                    cap_valid;
  logic                    cap_second;
  logic                    cap_last;
  logic [ROW_REC_BITS-1:0] cap_data;

  assign any_valid = |tile_dr_valid;

  always_comb begin
    merged = '0;
    for (int t = 0; t < TILES; t++) begin
      merged = merged | (tile_dr_data[t] & {ROW_REC_BITS{tile_dr_valid[t]}});
    end
  end

  clock_gate u_cg_capture (
    .clk     (clk),
    .en      (any_valid | ~rst_n),
    .test_en (scan_en),
    .gclk    (cap_clk)
  );

  always_ff @(posedge cap_clk) begin
    cap_data <= merged;
    cap_last <= tag_last[RETURN_DELAY-1];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cap_valid <= 1'b0;
      cap_second <= 1'b0;
    end else begin
      cap_valid <= any_valid;
      cap_second <= cap_valid;
    end
  end

  // column 0, then column 1 in the next cycle
  logic                a_valid;
  logic                a_col;
  logic                a_last;
  logic [REC_BITS-1:0] a_rec;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_col <= 1'b0;
      a_last <= 1'b0;
    end else begin
      a_valid <= cap_valid | cap_second;
      a_col <= cap_second;
      a_last <= cap_second & cap_last;
    end
  end

  // The datapath below is clocked from a capture until the second sum of the
  // pair has loaded sum_data, 14 cycles, and holds between drains. The valid,
  // column and last flags stay on the free clock. One enable serves a gate for
  // each stage group.
  localparam int PIPE_CYCLES = 13;

  logic [3:0] pipe_count;
  logic       pipe_on;
  logic       front_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_count <= '0;
    end else if (cap_valid) begin
      pipe_count <= 4'(PIPE_CYCLES);
    end else if (pipe_count != '0) begin
      pipe_count <= pipe_count - 1'b1;
    end
  end

  assign pipe_on = cap_valid | (pipe_count != '0);

  clock_gate u_cg_front (
    .clk     (clk),
    .en      (pipe_on | ~rst_n),
    .test_en (scan_en),
    .gclk    (front_clk)
  );

  always_ff @(posedge front_clk) begin
    a_rec <= cap_second ? cap_data[ROW_REC_BITS-1:REC_BITS] : cap_data[REC_BITS-1:0];
  end

  // carry-propagate add
  logic                 b_valid;
  logic                 b_col;
  logic                 b_last;
  logic [3:0]           b_flags;
  logic [EXP_BITS-1:0]  b_exp;
  logic [WORD_BITS-1:0] b_value;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_col <= 1'b0;
      b_last <= 1'b0;
    end else begin
      b_valid <= a_valid;
      b_col <= a_col;
      b_last <= a_last;
    end
  end

  always_ff @(posedge front_clk) begin
    b_flags <= a_rec[REC_NAN:REC_NZERO];
    b_exp <= a_rec[REC_E_LSB +: EXP_BITS];
    b_value <= a_rec[REC_S_LSB +: WORD_BITS] + a_rec[REC_C_LSB +: WORD_BITS];
  end

  // sign and magnitude; the unit of the value is 2^(E-275)
  logic                 c_valid;
  logic                 c_col;
  logic                 c_last;
  logic [3:0]           c_flags;
  logic                 c_sign;
  logic                 c_zero;
  logic [WORD_BITS-1:0] c_mag;
  logic signed [11:0]   c_unit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_col <= 1'b0;
      c_last <= 1'b0;
    end else begin
      c_valid <= b_valid;
      c_col <= b_col;
      c_last <= b_last;
    end
  end

  always_ff @(posedge front_clk) begin
    c_flags <= b_flags;
    c_sign <= b_value[WORD_BITS-1];
    c_zero <= b_value == '0;
    c_mag <= b_value[WORD_BITS-1] ? -b_value : b_value;
    c_unit <= $signed({2'b00, b_exp}) - 12'sd275;
  end

  // Two identical rounders in series: lane 0 rounds the value to the head,
  // lane 1 rounds the head's remainder to the tail. Both round to nearest
  // with ties toward zero and clamp the quantum at the FP32 subnormal step.
  logic [WORD_BITS-1:0] lane_mag [2];
  logic signed [11:0]   lane_unit [2];
  logic [WORD_BITS-1:0] lane_rest [2];
  logic signed [11:0]   lane_rest_unit [2];
  logic                 lane_up [2];
  logic [30:0]          lane_bits [2];
  logic                 lane_zero [2];
  logic                 lane_over [2];

  // both lanes on one gate, since lane_bits, lane_zero and lane_over are
  // written from both lanes and must stay on one clock
  logic lane_clk;

  clock_gate u_cg_lanes (
    .clk     (clk),
    .en      (pipe_on | ~rst_n),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  assign lane_mag[0] = c_mag;
  assign lane_unit[0] = c_unit;
  assign lane_mag[1] = lane_rest[0];
  assign lane_unit[1] = lane_rest_unit[0];

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [WORD_BITS-1:0] mag1;
    logic signed [11:0]   unit1;
    logic [5:0]           msb1;
    logic signed [11:0]   gap1;
    logic signed [11:0]   lead;
    logic signed [11:0]   shift;
    logic [WORD_BITS-1:0] mag2;
    logic signed [11:0]   shift2;
    logic signed [11:0]   quantum2;
    logic [WORD_BITS+23:0] spread;
    logic [4:0]           left;
    logic [23:0]          kept3;
    logic [WORD_BITS-1:0] dropped3;
    logic signed [11:0]   quantum3;
    logic                 up;
    logic [24:0]          mant4;
    logic signed [11:0]   quantum4;
    logic                 up4;
    logic [WORD_BITS-1:0] rest4;
    logic [23:0]          mant;
    logic signed [11:0]   exponent;
    logic                 normal;

    // leading one; gap is the shift that puts the unit at 2^-149
    always_ff @(posedge lane_clk) begin
      mag1 <= lane_mag[lane];
      unit1 <= lane_unit[lane];
      msb1 <= msb_index(lane_mag[lane]);
      gap1 <= -12'sd149 - lane_unit[lane];
    end

    // right shift that leaves 24 bits, or fewer below the normal range
    assign lead = $signed({6'd0, msb1}) - 12'sd23;

    always_comb begin
      if (gap1 > lead) begin
        shift = (gap1 > 12'sd41) ? 12'sd41 : gap1;
      end else begin
        shift = lead;
      end
    end

    always_ff @(posedge lane_clk) begin
      mag2 <= mag1;
      shift2 <= shift;
      quantum2 <= unit1 + shift;
    end

    // kept bits and the dropped bits aligned to the top
    assign spread = (WORD_BITS+24)'({mag2, {WORD_BITS{1'b0}}} >> shift2[5:0]);
    assign left = 5'(-shift2);

    always_ff @(posedge lane_clk) begin
      if (shift2[11]) begin
        kept3 <= 24'(mag2 << left);
        dropped3 <= '0;
      end else begin
        kept3 <= spread[WORD_BITS +: 24];
        dropped3 <= spread[WORD_BITS-1:0];
      end
      quantum3 <= quantum2;
    end

    // round up only above half; the remainder changes sign when rounded up
    assign up = dropped3[WORD_BITS-1] & (|dropped3[WORD_BITS-2:0]);

    always_ff @(posedge lane_clk) begin
      mant4 <= {1'b0, kept3} + {24'd0, up};
      quantum4 <= quantum3;
      up4 <= up;
      rest4 <= up ? -dropped3 : dropped3;
    end

    assign lane_rest[lane] = rest4;
    assign lane_rest_unit[lane] = quantum4 - 12'sd41;
    assign lane_up[lane] = up4;

    // FP32 fields
    always_comb begin
      if (mant4[24]) begin
        mant = mant4[24:1];
        exponent = quantum4 + 12'sd151;
      end else begin
        mant = mant4[23:0];
        exponent = quantum4 + 12'sd150;
      end
    end

    assign normal = mant[23];

    always_ff @(posedge lane_clk) begin
      lane_bits[lane] <= {normal ? exponent[7:0] : 8'd0, mant[22:0]};
      lane_zero[lane] <= mant4 == '0;
      lane_over[lane] <= normal & (exponent > 12'sd254);
    end
  end

  // side information, delayed to the tail result
  logic [TAIL_DONE-1:0] side_valid;
  logic [TAIL_DONE-1:0] side_col;
  logic [TAIL_DONE-1:0] side_last;
  logic [3:0]           side_flags [TAIL_DONE];
  logic [TAIL_DONE-1:0] side_sign;
  logic [TAIL_DONE-1:0] side_zero;
  logic [30:0]          head_bits [TAIL_DONE-HEAD_DONE];
  logic                 head_zero [TAIL_DONE-HEAD_DONE];
  logic                 head_over [TAIL_DONE-HEAD_DONE];
  logic                 head_up [TAIL_DONE-HEAD_DONE+1];
  logic                 side_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      side_valid <= '0;
      side_col <= '0;
      side_last <= '0;
    end else begin
      side_valid <= {side_valid[TAIL_DONE-2:0], c_valid};
      side_col <= {side_col[TAIL_DONE-2:0], c_col};
      side_last <= {side_last[TAIL_DONE-2:0], c_last};
    end
  end

  clock_gate u_cg_side (
    .clk     (clk),
    .en      (pipe_on | ~rst_n),
    .test_en (scan_en),
    .gclk    (side_clk)
  );

  always_ff @(posedge side_clk) begin
    side_sign <= {side_sign[TAIL_DONE-2:0], c_sign};
    side_zero <= {side_zero[TAIL_DONE-2:0], c_zero};
    side_flags[0] <= c_flags;
    for (int i = 1; i < TAIL_DONE; i++) begin
      side_flags[i] <= side_flags[i-1];
    end
    head_bits[0] <= lane_bits[0];
    head_zero[0] <= lane_zero[0];
    head_over[0] <= lane_over[0];
    for (int i = 1; i < TAIL_DONE - HEAD_DONE; i++) begin
      head_bits[i] <= head_bits[i-1];
      head_zero[i] <= head_zero[i-1];
      head_over[i] <= head_over[i-1];
    end
    head_up[0] <= lane_up[0];
    for (int i = 1; i <= TAIL_DONE - HEAD_DONE; i++) begin
      head_up[i] <= head_up[i-1];
    end
  end

  // special values, overflow and signed zeros
  logic        f_nan;
  logic        f_pinf;
  logic        f_ninf;
  logic        f_nzero;
  logic        f_sign;
  logic [31:0] head;
  logic [31:0] tail;
  logic        sum_clk;

  assign f_nan = side_flags[TAIL_DONE-1][3];
  assign f_pinf = side_flags[TAIL_DONE-1][2];
  assign f_ninf = side_flags[TAIL_DONE-1][1];
  assign f_nzero = side_flags[TAIL_DONE-1][0];
  assign f_sign = side_sign[TAIL_DONE-1];

  always_comb begin
    if (f_nan || (f_pinf && f_ninf)) begin
      head = QNAN;
      tail = QNAN;
    end else if (f_pinf) begin
      head = PINF;
      tail = PINF;
    end else if (f_ninf) begin
      head = NINF;
      tail = NINF;
    end else if (side_zero[TAIL_DONE-1]) begin
      head = {f_nzero, 31'd0};
      tail = {f_nzero, 31'd0};
    end else if (head_over[TAIL_DONE-HEAD_DONE-1]) begin
      head = {f_sign, PINF[30:0]};
      tail = {f_sign, PINF[30:0]};
    end else if (head_zero[TAIL_DONE-HEAD_DONE-1]) begin
      head = {f_sign, 31'd0};
      tail = {f_sign, 31'd0};
    end else begin
      head = {f_sign, head_bits[TAIL_DONE-HEAD_DONE-1]};
      if (lane_zero[1]) begin
        tail = {f_sign, 31'd0};
      end else begin
        tail = {f_sign ^ head_up[TAIL_DONE-HEAD_DONE], lane_bits[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_col <= 1'b0;
      sum_last <= 1'b0;
    end else begin
      sum_valid <= side_valid[TAIL_DONE-1];
      sum_col <= side_col[TAIL_DONE-1];
      sum_last <= side_last[TAIL_DONE-1];
    end
  end

  clock_gate u_cg_sum (
    .clk     (clk),
    .en      (pipe_on | ~rst_n),
    .test_en (scan_en),
    .gclk    (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      sum_data <= '0;
    end else begin
      sum_data <= {tail, head};
    end
  end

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
      assert (any_valid == tag_valid[RETURN_DELAY-1]) else $error("drain_norm: drain data out of step with its request");
      assert ($countones(tile_dr_valid) <= 1) else $error("drain_norm: two tiles return drain data in one cycle");
      assert (!(any_valid && cap_valid)) else $error("drain_norm: drain data in two successive cycles");
      assert (pipe_on || !(cap_second || a_valid || b_valid || c_valid || side_valid != '0))
        else $error("drain_norm: a sum in the pipeline with its clock off");
    end
  end

endmodule
