`timescale 1ns / 1ps

module short_reset_tb;

  localparam int WEIGHT_BEATS = 1024;
  localparam int RESULT_DEPTH = 1024;
  localparam int QUIET_CYCLES = 400;
  localparam int JOB_CYCLE_LIMIT = 20000;
  localparam int CFG_TIMEOUT = 400;

  localparam logic [3:0] ADDR_CTRL = 4'd0;
  localparam logic [3:0] ADDR_ROWS = 4'd1;
  localparam logic [3:0] ADDR_CHUNKS = 4'd2;
  localparam logic [3:0] ADDR_PASSES = 4'd3;
  localparam logic [3:0] ADDR_STATUS = 4'd4;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b1;
  logic op_valid = 1'b0;
  logic op_ready;
  logic op_kind = 1'b0;
  logic [255:0] op_data = '0;
  logic res_valid;
  logic res_ready = 1'b1;
  logic [127:0] res_data;
  logic cfg_req = 1'b0;
  logic cfg_we = 1'b0;
  logic [3:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  dpu_cluster dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .cfg_clk   (cfg_clk),
    .cfg_rst_n (cfg_rst_n),
    .op_valid  (op_valid),
    .op_ready  (op_ready),
    .op_kind   (op_kind),
    .op_data   (op_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .cfg_req   (cfg_req),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  string test_name = "core_drain";
  real period_ns = 1.176;
  int errors = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  longint cycle_limit = 0;

  // operand source: the beats of one job, numbered from 0, each beat's data
  // a function of its number and the job's seed
  bit source_on = 1'b0;
  int source_rows = 1;
  int source_chunks = 1;
  int source_passes = 1;
  int source_seed = 0;
  int source_index = 0;
  int source_total = 0;

  // result sink: beats since the sink was last cleared
  logic [127:0] results [RESULT_DEPTH];
  int result_count = 0;
  bit results_allowed = 1'b1;

  int unsigned prng_state = 32'h6D2B_79F5;

  function automatic int unsigned random_word();
    prng_state = prng_state ^ (prng_state << 13);
    prng_state = prng_state ^ (prng_state >> 17);
    prng_state = prng_state ^ (prng_state << 5);
    return prng_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_word() % int'(high - low + 1));
  endfunction

  // reporting
  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("error: %s (test %s, %0.3f ns, clk cycle %0d)", message, test_name, $realtime, cycle);
    if (errors >= 4) begin
      finish_run();
    end
  endfunction

  // clocks, cfg_clk at an odd phase against clk
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #3.217;
    forever begin
      cfg_clk = ~cfg_clk;
      #5.0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle_limit != 0 && cycle > cycle_limit) begin
      fail("watchdog: the run took too long");
      finish_run();
    end
  end

  // a BF16 value of modest exponent, so that sums stay finite
  function automatic logic [15:0] element(int seed, int index, int lane);
    int unsigned hash;
    hash = 32'(seed) * 32'h9E37_79B9 ^ 32'(index) * 32'h85EB_CA6B ^ 32'(lane) * 32'hC2B2_AE35;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return {hash[31], 8'(120 + hash[3:0]), hash[10:4]};
  endfunction

  function automatic int act_beats();
    return (source_rows * source_chunks + 1) / 2;
  endfunction

  function automatic int pass_beats();
    return WEIGHT_BEATS + act_beats();
  endfunction

  always @(negedge clk) begin : operand_source
    int position;
    if (source_on && source_index < source_total) begin
      position = source_index % pass_beats();
      op_valid = 1'b1;
      op_kind = position < WEIGHT_BEATS;
      for (int lane = 0; lane < 16; lane++) begin
        op_data[16*lane +: 16] = element(source_seed, source_index, lane);
      end
    end else begin
      op_valid = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (source_on && op_valid && op_ready) begin
      source_index <= source_index + 1;
    end
  end

  always @(posedge clk) begin
    if (res_valid && res_ready) begin
      if (!results_allowed) begin
        fail($sformatf("result beat %032h with no job started since the core reset", res_data));
      end
      if (result_count < RESULT_DEPTH) begin
        results[result_count] = res_data;
      end
      result_count = result_count + 1;
    end
  end

  // register host
  task automatic cfg_handshake(input bit we, input logic [3:0] addr, input logic [31:0] wdata,
                               output logic [31:0] rdata);
    int waited;
    @(negedge cfg_clk);
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
    if (cfg_ack !== 1'b1) begin
      fail($sformatf("no cfg_ack for address %0d", addr));
    end
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b0 && waited < CFG_TIMEOUT);
  endtask

  task automatic reg_write(input logic [3:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    cfg_handshake(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [3:0] addr, output logic [31:0] rdata);
    cfg_handshake(1'b0, addr, '0, rdata);
  endtask

  task automatic power_up();
    #0.25;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (16) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (4) @(negedge cfg_clk);
  endtask

  // jobs
  task automatic start_job(int rows, int chunks, int passes, int seed);
    reg_write(ADDR_ROWS, 32'(rows - 1));
    reg_write(ADDR_CHUNKS, 32'(chunks - 1));
    reg_write(ADDR_PASSES, 32'(passes - 1));
    @(negedge clk);
    source_rows = rows;
    source_chunks = chunks;
    source_passes = passes;
    source_seed = seed;
    source_index = 0;
    source_total = passes * pass_beats();
    result_count = 0;
    results_allowed = 1'b1;
    reg_write(ADDR_CTRL, 32'h1);
    source_on = 1'b1;
  endtask

  task automatic finish_job(int rows);
    longint started;
    started = cycle;
    while (result_count < 4 * rows && cycle < started + JOB_CYCLE_LIMIT && !finished) begin
      @(negedge clk);
    end
    if (result_count != 4 * rows) begin
      fail($sformatf("%0d of %0d result beats", result_count, 4 * rows));
    end
    source_on = 1'b0;
  endtask

  // A core reset that rst_n holds for the given number of clk edges, two or
  // more. The job is lost, so the source stops. Result beats may still be
  // transferred at the first two edges.
  task automatic core_reset(int edges);
    @(negedge clk);
    rst_n = 1'b0;
    source_on = 1'b0;
    repeat (2) @(negedge clk);
    results_allowed = 1'b0;
    repeat (edges - 2) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic expect_quiet();
    repeat (QUIET_CYCLES) begin
      @(negedge clk);
      if (op_ready !== 1'b0) begin
        fail("op_ready high after a core reset with no START");
        return;
      end
    end
  endtask

  function automatic void compare_results(input logic [127:0] expected [RESULT_DEPTH], int rows, string what);
    for (int beat = 0; beat < 4 * rows; beat++) begin
      if (results[beat] !== expected[beat]) begin
        fail($sformatf("%s: result beat %0d is %032h, expected %032h", what, beat, results[beat], expected[beat]));
        return;
      end
    end
  endfunction

  // Core reset of two clk edges while a job's results leave: no result beat
  // may follow until the next job, and that job's results equal those of the
  // same job run alone.
  task automatic test_core_drain();
    logic [127:0] reference [RESULT_DEPTH];
    int delay;
    start_job(47, 5, 1, 1);
    finish_job(47);
    reference = results;
    for (int trial = 0; trial < 12 && !finished; trial++) begin
      start_job(47, 5, 1, 1);
      while (result_count == 0 && !finished) begin
        @(negedge clk);
      end
      delay = random_range(0, 120);
      repeat (delay) @(negedge clk);
      core_reset(2);
      expect_quiet();
    end
    start_job(47, 5, 1, 1);
    finish_job(47);
    compare_results(reference, 47, "job after the core resets");
  endtask

  // Register-port reset of two cfg_clk edges while cfg_req is still high.
  // A: a START that has been acknowledged is not performed again. B: a write
  // whose request the reset's copy in clk drops is never performed.
  task automatic test_cfg_request();
    logic [31:0] value;
    int waited;

    // A
    reg_write(ADDR_STATUS, 32'hF);
    @(negedge cfg_clk);
    cfg_we = 1'b1;
    cfg_addr = ADDR_CTRL;
    cfg_wdata = 32'h1;
    @(negedge cfg_clk);
    cfg_req = 1'b1;
    waited = 0;
    do begin
      @(negedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < CFG_TIMEOUT);
    @(posedge cfg_clk);
    #0.1 cfg_rst_n = 1'b0;
    repeat (2) @(posedge cfg_clk);
    #0.1;
    cfg_rst_n = 1'b1;
    cfg_req = 1'b0;
    repeat (4) @(negedge cfg_clk);
    reg_read(ADDR_STATUS, value);
    if (value[3:0] !== 4'b0011) begin
      fail($sformatf("input A: STATUS reads %h after one START and a register-port reset, expected 3", value));
    end
    core_reset(4);
    repeat (8) @(negedge cfg_clk);

    // B, with the fall of cfg_rst_n swept over the first 2 ns of the cycle
    for (int trial = 0; trial < 8 && !finished; trial++) begin
      reg_write(ADDR_ROWS, 32'd90);
      @(negedge cfg_clk);
      cfg_we = 1'b1;
      cfg_addr = ADDR_ROWS;
      cfg_wdata = 32'd63;
      @(posedge cfg_clk);
      #0.1 cfg_req = 1'b1;
      #(0.1 + 0.25 * trial) cfg_rst_n = 1'b0;
      repeat (2) @(posedge cfg_clk);
      #0.1;
      cfg_rst_n = 1'b1;
      cfg_req = 1'b0;
      repeat (4) @(negedge cfg_clk);
      reg_read(ADDR_ROWS, value);
      if (value !== 32'd90) begin
        fail($sformatf("input B, fall at %0.2f ns: ROWS reads %0d, expected 90", 0.2 + 0.25 * trial, value));
      end
    end
  endtask

  // Core reset of three or four clk edges while a later pass streams, with
  // row-switch reads in flight: no assertion may fire, and the same job run
  // afterwards gives the results of its run alone.
  task automatic test_core_pass();
    logic [127:0] reference [RESULT_DEPTH];
    int rows;
    int chunks;
    int beat;
    for (int trial = 0; trial < 4 && !finished; trial++) begin
      rows = random_range(16, 115);
      chunks = random_range(1, 8);
      start_job(rows, chunks, 2, trial + 10);
      finish_job(rows);
      reference = results;
      start_job(rows, chunks, 2, trial + 10);
      beat = pass_beats() + WEIGHT_BEATS + random_range(1, act_beats() - 1);
      while (source_index < beat && !finished) begin
        @(negedge clk);
      end
      core_reset(3 + trial % 2);
      repeat (16) @(negedge clk);
      start_job(rows, chunks, 2, trial + 10);
      finish_job(rows);
      compare_results(reference, rows, $sformatf("job of %0d rows, %0d chunks and 2 passes after a core reset", rows,
                      chunks));
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    cycle_limit = 300000;
    power_up();
    case (test_name)
      "core_drain": test_core_drain();
      "cfg_request": test_cfg_request();
      "core_pass": test_core_pass();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (8) @(negedge clk);
    finish_run();
  end

endmodule
