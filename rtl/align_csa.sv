module align_csa
  import dpu_pkg::*;
(
  input  logic                                             clk,
  input  logic                                             rst,
  input  logic                                             scan_en,
  input  logic                                             valid3,
  input  logic                                             valid4,

  // products, cycle 3
  input  logic [COLUMNS-1:0][LANES-1:0][15:0]              product,
  input  logic [COLUMNS-1:0][LANES-1:0][PEXP_BITS-1:0]     product_exp,
  input  logic [COLUMNS-1:0][LANES-1:0]                    product_sign,
  input  logic [COLUMNS-1:0][LANES-1:0]                    product_nan,
  input  logic [COLUMNS-1:0][LANES-1:0]                    product_inf,
  input  logic [COLUMNS-1:0][LANES-1:0]                    product_zero,

  // largest exponent, cycle 4
  output logic [COLUMNS-1:0][PEXP_BITS-1:0]                early_exp,

  // chunk, cycle 5
  output logic [COLUMNS-1:0][PEXP_BITS-1:0]                chunk_exp,
  output logic [COLUMNS-1:0][CHUNK_WORD_BITS-1:0]          chunk_sum,
  output logic [COLUMNS-1:0][CHUNK_WORD_BITS-1:0]          chunk_carry,
  output logic [COLUMNS-1:0][3:0]                          chunk_flags
);

  localparam int CW = CHUNK_WORD_BITS;
  localparam int AW = 16 + GUARD_BITS;
  localparam int SHIFT_BITS = 5;

  logic align_clk;
  logic chunk_clk;

  clock_gate u_cg_align (
    .clk     (clk),
    .en      (valid3 | rst),
    .test_en (scan_en),
    .gclk    (align_clk)
  );

  clock_gate u_cg_chunk (
    .clk     (clk),
    .en      (valid4 | rst),
    .test_en (scan_en),
    .gclk    (chunk_clk)
  );

  function automatic logic [CW-1:0] majority(input logic [CW-1:0] x, input logic [CW-1:0] y, input logic [CW-1:0] z);
    majority = (x & y) | (x & z) | (y & z);
  endfunction

  for (genvar col = 0; col < COLUMNS; col++) begin : g_col

    logic [3:0][PEXP_BITS-1:0]           max_pair;
    logic [1:0][PEXP_BITS-1:0]           max_quad;
    logic [PEXP_BITS-1:0]                max_exp;
    logic [LANES-1:0][PEXP_BITS-1:0]     distance;
    logic [LANES-1:0][SHIFT_BITS-1:0]    shift_next;
    logic [3:0]                          flags_next;

    logic [LANES-1:0][15:0]              product_q;
    logic [LANES-1:0][SHIFT_BITS-1:0]    shift_q;
    logic [LANES-1:0]                    sign_q;
    logic [PEXP_BITS-1:0]                exp_q;
    logic [3:0]                          flags_q;

    logic [LANES-1:0][AW-1:0]            aligned;
    logic [LANES-1:0][15:0]              kept;
    logic [LANES-1:0]                    negative;
    logic [LANES-1:0][CW-1:0]            term;
    logic [3:0]                          negative_count;
    logic [CW-1:0]                       count_word;

    logic [CW-1:0]                       s0;
    logic [CW-1:0]                       c0;
    logic [CW-1:0]                       s1;
    logic [CW-1:0]                       c1;
    logic [CW-1:0]                       s2;
    logic [CW-1:0]                       c2;
    logic [CW-1:0]                       s3;
    logic [CW-1:0]                       c3;
    logic [CW-1:0]                       s4;
    logic [CW-1:0]                       c4;
    logic [CW-1:0]                       s5;
    logic [CW-1:0]                       c5;
    logic [CW-1:0]                       cs;
    logic [CW-1:0]                       cc;

    // largest exponent
    for (genvar k = 0; k < 4; k++) begin : g_pair
      assign max_pair[k] = (product_exp[col][2*k] > product_exp[col][2*k+1]) ? product_exp[col][2*k] : product_exp[col][2*k+1];
    end

    for (genvar k = 0; k < 2; k++) begin : g_quad
      assign max_quad[k] = (max_pair[2*k] > max_pair[2*k+1]) ? max_pair[2*k] : max_pair[2*k+1];
    end

    assign max_exp = (max_quad[0] > max_quad[1]) ? max_quad[0] : max_quad[1];

    // shift amounts, capped past the 23-bit window
    for (genvar i = 0; i < LANES; i++) begin : g_shift
      assign distance[i] = max_exp - product_exp[col][i];
      assign shift_next[i] = (|distance[i][PEXP_BITS-1:SHIFT_BITS]) ? '1 : distance[i][SHIFT_BITS-1:0];
    end

    // chunk flags
    assign flags_next[3] = |product_nan[col];
    assign flags_next[2] = |(product_inf[col] & ~product_sign[col]);
    assign flags_next[1] = |(product_inf[col] & product_sign[col]);
    assign flags_next[0] = &(product_zero[col] & product_sign[col]);

    always_ff @(posedge align_clk) begin
      product_q <= product[col];
      shift_q <= shift_next;
      sign_q <= product_sign[col];
      exp_q <= max_exp;
      flags_q <= flags_next;
    end

    assign early_exp[col] = exp_q;

    // alignment and sign of each term
    for (genvar i = 0; i < LANES; i++) begin : g_term
      assign aligned[i] = {product_q[i], {GUARD_BITS{1'b0}}} >> shift_q[i];

      // nonzero test beside the shifter
      for (genvar k = 0; k < 16; k++) begin : g_kept
        assign kept[i][k] = product_q[i][k] & ((k + GUARD_BITS) >= shift_q[i]);
      end

      assign negative[i] = sign_q[i] & (|kept[i]);
      assign term[i] = negative[i] ? ~{{(CW-AW){1'b0}}, aligned[i]} : {{(CW-AW){1'b0}}, aligned[i]};
    end

    always_comb begin
      negative_count = '0;
      for (int i = 0; i < LANES; i++) begin
        negative_count = negative_count + {3'b000, negative[i]};
      end
    end

    assign count_word = {{(CW-4){1'b0}}, negative_count};

    // The tree order is fixed, because the words, not only their sum, are
    // carried into the loop.
    assign s0 = term[0] ^ term[1] ^ term[2];
    assign c0 = majority(term[0], term[1], term[2]) << 1;
    assign s1 = term[3] ^ term[4] ^ term[5];
    assign c1 = majority(term[3], term[4], term[5]) << 1;
    assign s2 = term[6] ^ term[7] ^ count_word;
    assign c2 = majority(term[6], term[7], count_word) << 1;
    assign s3 = s0 ^ c0 ^ s1;
    assign c3 = majority(s0, c0, s1) << 1;
    assign s4 = c1 ^ s2 ^ c2;
    assign c4 = majority(c1, s2, c2) << 1;
    assign s5 = s3 ^ c3 ^ s4;
    assign c5 = majority(s3, c3, s4) << 1;
    assign cs = s5 ^ c5 ^ c4;
    assign cc = majority(s5, c5, c4) << 1;

    // fold of the top carry bits
    always_ff @(posedge chunk_clk) begin
      chunk_exp[col] <= exp_q;
      chunk_sum[col] <= {cs[CW-1:CW-2] + cc[CW-1:CW-2], cs[CW-3:0]};
      chunk_carry[col] <= {2'b00, cc[CW-3:0]};
      chunk_flags[col] <= flags_q;
    end

  end

endmodule
