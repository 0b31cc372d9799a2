module op_rx
  import dpu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 op_valid,
  output logic                 op_ready,
  input  logic                 op_kind,
  input  logic [BEAT_BITS-1:0] op_data,

  input  logic                 rx_enable,
  input  logic                 head_pop,
  output logic                 head_valid,
  output logic                 head_kind,
  output logic [BEAT_BITS-1:0] head_data
);

  logic                 ready;
  logic [1:0]           count;
  logic [1:0]           count_next;
  logic                 write_ptr;
  logic                 read_ptr;
  logic                 push;
  logic                 load0;
  logic                 load1;
  logic                 clk0;
  logic                 clk1;
  logic                 kind0;
  logic                 kind1;
  logic [BEAT_BITS-1:0] data0;
  logic [BEAT_BITS-1:0] data1;

  // ready falls with the synchronized reset, not one cycle after it, so that no
  // beat is taken while the logic behind the port is in reset
  assign op_ready = ready & rst_n;
  assign push = op_valid & op_ready;
  assign count_next = count + {1'b0, push} - {1'b0, head_pop};

  // pointers and registered ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      ready <= 1'b0;
    end else begin
      count <= count_next;
      if (push) begin
        write_ptr <= ~write_ptr;
      end
      if (head_pop) begin
        read_ptr <= ~read_ptr;
      end
      ready <= rx_enable & (count_next != 2'd2);
    end
  end

  // The free entry takes the pins whenever ready is high, so op_valid only
  // reaches the pointers and not the 257 enables.
  assign load0 = ready & ~write_ptr;
  assign load1 = ready & write_ptr;

  clock_gate u_cg_entry0 (
    .clk     (clk),
    .en      (load0 | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk0)
  );

  clock_gate u_cg_entry1 (
    .clk     (clk),
    .en      (load1 | ~rst_n),
    .test_en (scan_en),
    .gclk    (clk1)
  );

  always_ff @(posedge clk0) begin
    kind0 <= op_kind;
    data0 <= op_data;
  end

  always_ff @(posedge clk1) begin
    kind1 <= op_kind;
    data1 <= op_data;
  end

  // head of queue
  assign head_valid = count != 2'd0;
  assign head_kind = read_ptr ? kind1 : kind0;
  assign head_data = read_ptr ? data1 : data0;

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
      assert (!(head_pop && !head_valid)) else $error("op_rx: pop of an empty queue");
      assert (!(push && count == 2'd2)) else $error("op_rx: push into a full queue");
    end
  end

endmodule
