module tile_tb;
  import dpu_pkg::*;

  localparam int STIM_BITS = 284;
  localparam int MAX_CYCLES = 4096;
  localparam int MAX_DRAINS = 512;

  logic                       clk;
  logic                       rst_n;
  logic                       bc_valid;
  logic                       bc_first;
  logic                       bc_last;
  logic                       bc_pass_first;
  logic [CHUNK_BITS-1:0]      bc_chunk;
  logic [ROW_BITS-1:0]        bc_row;
  logic [BEAT_BITS-1:0]       bc_data;
  logic                       wt_we;
  logic                       dr_req;
  logic [ROW_BITS-1:0]        dr_row;
  logic                       wb_done;
  logic                       dr_valid;
  logic [ROW_REC_BITS-1:0]    dr_data;
  logic [TILE_CHAINS-1:0]     scan_out;

  logic [STIM_BITS-1:0]       stim [0:MAX_CYCLES-1];
  logic [ROW_REC_BITS-1:0]    expected [0:MAX_DRAINS-1];
  logic [31:0]                counts [0:1];

  int edge_count;
  int drain_edges [$];
  int last_edges [$];
  int drains_seen;
  int writes_seen;
  int errors;
  int switch_edges [$];
  logic parked_loaded;

  dpu_tile u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out),
    .bc_valid      (bc_valid),
    .bc_first      (bc_first),
    .bc_last       (bc_last),
    .bc_pass_first (bc_pass_first),
    .bc_chunk      (bc_chunk),
    .bc_row        (bc_row),
    .bc_data       (bc_data),
    .wt_we         (wt_we),
    .dr_req        (dr_req),
    .dr_row        (dr_row),
    .wb_done       (wb_done),
    .dr_valid      (dr_valid),
    .dr_data       (dr_data)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  always @(posedge clk) begin
    edge_count <= edge_count + 1;
  end

  // row-switch read latency, from the cycle in which the accumulator store
  // issues the read to its macros to the cycle in which the loop starts a row
  // from the parked sum
  always @(posedge clk) begin
    if (!rst_n) begin
      parked_loaded <= 1'b0;
    end else begin
      if (u_dut.u_acc_store.switch1) begin
        switch_edges.push_back(edge_count);
      end
      if (u_dut.u_acc_loop.chunk_valid && u_dut.u_acc_loop.chunk_first && parked_loaded) begin
        if (switch_edges.size() == 0) begin
          $error("parked sum used with no row-switch read");
          errors++;
        end else begin
          int issued;
          issued = switch_edges.pop_front();
          $display("row_switch_latency %0d (issued at edge %0d)", edge_count - issued, issued);
        end
      end
      parked_loaded <= u_dut.u_acc_loop.load_start && !u_dut.u_acc_loop.pass_first;
    end
  end

  task automatic apply(input logic [STIM_BITS-1:0] word);
    bc_valid = word[0];
    bc_first = word[1];
    bc_last = word[2];
    bc_pass_first = word[3];
    bc_chunk = word[11:4];
    bc_row = word[18:12];
    bc_data = word[274:19];
    wt_we = word[275];
    dr_req = word[276];
    dr_row = word[283:277];
  endtask

  // outputs, checked between edges
  always @(negedge clk) begin
    if (rst_n) begin
      if (dr_valid) begin
        if (drain_edges.size() == 0) begin
          $error("dr_valid without a request");
          errors++;
        end else begin
          int issued;
          issued = drain_edges.pop_front();
          if (edge_count != issued + 3) begin
            $error("dr_valid %0d edges after the request, expected 3", edge_count - issued);
            errors++;
          end
          if (dr_data !== expected[drains_seen]) begin
            $error("drain %0d: got %h expected %h", drains_seen, dr_data, expected[drains_seen]);
            errors++;
          end
          drains_seen++;
        end
      end
      if (wb_done) begin
        if (last_edges.size() == 0) begin
          $error("wb_done without a last chunk");
          errors++;
        end else begin
          int issued;
          issued = last_edges.pop_front();
          if (edge_count != issued + 8) begin
            $error("wb_done %0d edges after the last chunk, expected 8", edge_count - issued);
            errors++;
          end
          writes_seen++;
        end
      end
      if ($isunknown({dr_valid, wb_done, scan_out})) begin
        $error("control output unknown");
        errors++;
      end
    end
  end

  initial begin
    string folder;
    int cycles;
    errors = 0;
    drains_seen = 0;
    writes_seen = 0;
    edge_count = 0;
    if (!$value$plusargs("dir=%s", folder)) begin
      folder = ".";
    end
    $readmemh({folder, "/stim.hex"}, stim);
    $readmemh({folder, "/expect.hex"}, expected);
    $readmemh({folder, "/counts.hex"}, counts);
    cycles = counts[0];

    rst_n = 1'b0;
    apply('0);
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int i = 0; i < cycles; i++) begin
      apply(stim[i]);
      if (stim[i][276]) begin
        drain_edges.push_back(edge_count + 1);
      end
      if (stim[i][0] && stim[i][2]) begin
        last_edges.push_back(edge_count + 1);
      end
      @(negedge clk);
    end
    apply('0);
    repeat (12) @(negedge clk);

    if (drains_seen != counts[1]) begin
      $error("%0d drains seen, expected %0d", drains_seen, counts[1]);
      errors++;
    end
    if (switch_edges.size() != 0) begin
      $error("%0d row-switch reads never used", switch_edges.size());
      errors++;
    end
    if (last_edges.size() != 0) begin
      $error("%0d write-backs missing", last_edges.size());
      errors++;
    end
    $display("%0d passed, %0d failed", drains_seen + writes_seen - errors, errors);
    $finish;
  end

endmodule
