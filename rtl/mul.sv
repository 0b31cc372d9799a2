module mul
  import dpu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst,
  input  logic                                          scan_en,
  input  logic                                          valid2,

  // operands, cycle 2
  input  logic [VEC_BITS-1:0]                           activation,
  input  logic [COLUMNS*VEC_BITS-1:0]                   weight,

  // products, cycle 3
  output logic [COLUMNS-1:0][LANES-1:0][15:0]           product,
  output logic [COLUMNS-1:0][LANES-1:0][PEXP_BITS-1:0]  product_exp,
  output logic [COLUMNS-1:0][LANES-1:0]                 product_sign,
  output logic [COLUMNS-1:0][LANES-1:0]                 product_nan,
  output logic [COLUMNS-1:0][LANES-1:0]                 product_inf,
  output logic [COLUMNS-1:0][LANES-1:0]                 product_zero
);

  logic mul_clk;

  clock_gate u_cg (
    .clk     (clk),
    .en      (valid2 | rst),
    .test_en (scan_en),
    .gclk    (mul_clk)
  );

  function automatic logic [15:0] majority(input logic [15:0] x, input logic [15:0] y, input logic [15:0] z);
    majority = (x & y) | (x & z) | (y & z);
  endfunction

  for (genvar col = 0; col < COLUMNS; col++) begin : g_col
    for (genvar j = 0; j < LANES; j++) begin : g_lane

      logic [15:0]          a;
      logic [15:0]          w;
      logic                 a_exp_zero;
      logic                 w_exp_zero;
      logic                 a_exp_full;
      logic                 w_exp_full;
      logic                 a_frac_zero;
      logic                 w_frac_zero;
      logic                 a_nan;
      logic                 w_nan;
      logic                 a_inf;
      logic                 w_inf;
      logic                 a_zero;
      logic                 w_zero;
      logic [7:0]           a_sig;
      logic [7:0]           w_sig;
      logic [7:0]           a_exp;
      logic [7:0]           w_exp;
      logic                 nan;
      logic                 inf;
      logic                 finite_zero;
      logic [PEXP_BITS-1:0] exp_next;

      logic [7:0][15:0]     row;
      logic [15:0]          x0;
      logic [15:0]          y0;
      logic [15:0]          x1;
      logic [15:0]          y1;
      logic [15:0]          x2;
      logic [15:0]          y2;
      logic [15:0]          x3;
      logic [15:0]          y3;
      logic [15:0]          x4;
      logic [15:0]          y4;
      logic [15:0]          sum_next;
      logic [15:0]          carry_next;

      logic [15:0]          sum_q;
      logic [15:0]          carry_q;
      logic [PEXP_BITS-1:0] exp_q;
      logic                 sign_q;
      logic                 nan_q;
      logic                 inf_q;
      logic                 zero_q;

      assign a = activation[16*j +: 16];
      assign w = weight[VEC_BITS*col + 16*j +: 16];

      // operand classes
      assign a_exp_zero = ~|a[14:7];
      assign w_exp_zero = ~|w[14:7];
      assign a_exp_full = &a[14:7];
      assign w_exp_full = &w[14:7];
      assign a_frac_zero = ~|a[6:0];
      assign w_frac_zero = ~|w[6:0];
      assign a_nan = a_exp_full & ~a_frac_zero;
      assign w_nan = w_exp_full & ~w_frac_zero;
      assign a_inf = a_exp_full & a_frac_zero;
      assign w_inf = w_exp_full & w_frac_zero;
      assign a_zero = a_exp_zero & a_frac_zero;
      assign w_zero = w_exp_zero & w_frac_zero;
      assign a_sig = {~a_exp_zero, a[6:0]};
      assign w_sig = {~w_exp_zero, w[6:0]};
      assign a_exp = a_exp_zero ? 8'd1 : a[14:7];
      assign w_exp = w_exp_zero ? 8'd1 : w[14:7];

      assign nan = a_nan | w_nan | (a_inf & w_zero) | (w_inf & a_zero);
      assign inf = (a_inf | w_inf) & ~nan;
      assign finite_zero = (a_zero | w_zero) & ~a_exp_full & ~w_exp_full;
      assign exp_next = (a_zero | w_zero | a_exp_full | w_exp_full) ? '0 : {1'b0, a_exp} + {1'b0, w_exp};

      // partial products reduced to two words
      for (genvar k = 0; k < 8; k++) begin : g_row
        assign row[k] = w_sig[k] ? ({8'd0, a_sig} << k) : '0;
      end

      assign x0 = row[0] ^ row[1] ^ row[2];
      assign y0 = majority(row[0], row[1], row[2]) << 1;
      assign x1 = row[3] ^ row[4] ^ row[5];
      assign y1 = majority(row[3], row[4], row[5]) << 1;
      assign x2 = x0 ^ y0 ^ x1;
      assign y2 = majority(x0, y0, x1) << 1;
      assign x3 = y1 ^ row[6] ^ row[7];
      assign y3 = majority(y1, row[6], row[7]) << 1;
      assign x4 = x2 ^ y2 ^ x3;
      assign y4 = majority(x2, y2, x3) << 1;
      assign sum_next = x4 ^ y4 ^ y3;
      assign carry_next = majority(x4, y4, y3) << 1;

      always_ff @(posedge mul_clk) begin
        sum_q <= sum_next;
        carry_q <= carry_next;
        exp_q <= exp_next;
        sign_q <= a[15] ^ w[15];
        nan_q <= nan;
        inf_q <= inf;
        zero_q <= finite_zero;
      end

      // special products carry no significand
      assign product[col][j] = (nan_q | inf_q) ? '0 : sum_q + carry_q;
      assign product_exp[col][j] = exp_q;
      assign product_sign[col][j] = sign_q;
      assign product_nan[col][j] = nan_q;
      assign product_inf[col][j] = inf_q;
      assign product_zero[col][j] = zero_q;

    end
  end

endmodule
