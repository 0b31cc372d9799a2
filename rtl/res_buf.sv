module res_buf
  import dpu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                sum_valid,
  input  logic                sum_col,
  input  logic                sum_last,
  input  logic [63:0]         sum_data,

  output logic                res_valid,
  input  logic                res_ready,
  output logic [RES_BITS-1:0] res_data,

  output logic                beat_read,
  output logic                job_done
);

  logic [63:0]         pair_low;
  logic                write;
  logic                read;
  logic [8:0]          write_ptr;
  logic [8:0]          read_ptr;
  logic [7:0]          addr;
  logic [63:0]         even_data;
  logic [63:0]         odd_data;
  logic                out_valid;
  logic                in_flight;
  logic                skid_valid;
  logic [RES_BITS-1:0] skid_data;
  logic                load_out;
  logic [1:0]          held;
  logic                low_clk;
  logic                skid_clk;
  logic                out_clk;

  // pairs of sums
  clock_gate u_cg_low (
    .clk     (clk),
    .en      ((sum_valid & ~sum_col) | ~rst_n),
    .test_en (scan_en),
    .gclk    (low_clk)
  );

  always_ff @(posedge low_clk) begin
    pair_low <= sum_data;
  end

  assign write = sum_valid & sum_col;

  // The write of a pair takes its cycle, and a read goes only where two
  // output registers will be free for it, whatever res_ready does.
  assign held = {1'b0, out_valid} + {1'b0, skid_valid} + {1'b0, in_flight};
  assign read = ~write & (write_ptr != read_ptr) & (held <= 2'd1);
  assign addr = write ? write_ptr[7:0] : read_ptr[7:0];

  sram_sp_256x64 u_even (
    .clk     (clk),
    .rst     (~rst_n),
    .scan_en (scan_en),
    .ce      (write | read),
    .we      (write),
    .addr    (addr),
    .wdata   (pair_low),
    .rdata   (even_data)
  );

  sram_sp_256x64 u_odd (
    .clk     (clk),
    .rst     (~rst_n),
    .scan_en (scan_en),
    .ce      (write | read),
    .we      (write),
    .addr    (addr),
    .wdata   (sum_data),
    .rdata   (odd_data)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr <= '0;
      in_flight <= 1'b0;
      job_done <= 1'b0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 1'b1;
      end
      if (read) begin
        read_ptr <= read_ptr + 1'b1;
      end
      in_flight <= read;
      job_done <= write & sum_last;
    end
  end

  assign beat_read = read;

  // registered result link with one skid entry; valid falls with the
  // synchronized reset, so no sum is offered while the buffer is in reset
  assign res_valid = out_valid & rst_n;
  assign load_out = ~out_valid | res_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (load_out) begin
        out_valid <= skid_valid | in_flight;
        skid_valid <= skid_valid & in_flight;
      end else begin
        skid_valid <= skid_valid | in_flight;
      end
    end
  end

  // The output data is clocked only while a beat waits in the skid entry or
  // arrives from the buffer, and holds the last beat otherwise. The buffer's
  // read data between reads is not a result, so res_data differs from an
  // always-clocked register only while res_valid is low.
  clock_gate u_cg_out (
    .clk     (clk),
    .en      (skid_valid | in_flight | ~rst_n),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      res_data <= '0;
    end else if (load_out) begin
      res_data <= skid_valid ? skid_data : {odd_data, even_data};
    end
  end

  clock_gate u_cg_skid (
    .clk     (clk),
    .en      (in_flight | ~rst_n),
    .test_en (scan_en),
    .gclk    (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= {odd_data, even_data};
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
      assert (!(write && (write_ptr[7:0] == read_ptr[7:0]) && (write_ptr[8] != read_ptr[8])))
        else $error("res_buf: write into a full buffer");
      assert (!(in_flight && skid_valid && !load_out)) else $error("res_buf: skid overrun");
    end
  end

endmodule
