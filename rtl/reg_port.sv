module reg_port
  import dpu_pkg::*;
(
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  cfg_req,
  input  logic                  cfg_we,
  input  logic [3:0]            cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  cfg_rst_core_n,
  input  logic                  scan_en,

  output logic                  start,
  output logic [ROW_BITS-1:0]   rows_m1,
  output logic [CHUNK_BITS-1:0] chunks_m1,
  output logic [PASS_BITS-1:0]  passes_m1,
  input  logic                  busy,
  input  logic                  draining,
  input  logic                  kind_error,
  input  logic                  job_done
);

  localparam logic [31:0] ID_VALUE = 32'h5044_5055;

  localparam logic [3:0] ADDR_CTRL = 4'd0;
  localparam logic [3:0] ADDR_ROWS = 4'd1;
  localparam logic [3:0] ADDR_CHUNKS = 4'd2;
  localparam logic [3:0] ADDR_PASSES = 4'd3;
  localparam logic [3:0] ADDR_STATUS = 4'd4;
  localparam logic [3:0] ADDR_JOBS = 4'd5;
  localparam logic [3:0] ADDR_ID = 4'd6;
  localparam logic [3:0] ADDR_REV = 4'd7;

  logic        req_sync;
  logic        ack_flag;
  logic [31:0] read_hold;
  logic        access;
  logic        write;
  logic [31:0] read_value;
  logic        kind_sticky;
  logic        start_lost;
  logic [15:0] jobs;
  logic        ack_sync;
  logic        ack_out;
  logic        req_held;
  logic        we_held;
  logic [3:0]  addr_held;
  logic [31:0] wdata_held;
  logic [7:0]  metal_revision;
  logic        hold_clk;
  logic        config_clk;

  // The request and its address and data are registered in cfg_clk before
  // they cross, so the core reads flops that are stable for as long as the
  // synchronized request is high, and the port's input delay stays out of
  // the crossing.
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      req_held <= 1'b0;
    end else begin
      req_held <= cfg_req;
    end
  end

  always_ff @(posedge cfg_clk) begin
    we_held <= cfg_we;
    addr_held <= cfg_addr;
    wdata_held <= cfg_wdata;
  end

  // core side of the handshake
  sync_2ff u_sync_req (
    .clk   (clk),
    .rst_n (cfg_rst_core_n),
    .d     (req_held),
    .q     (req_sync)
  );

  // The acknowledge flag and the read data are cleared only by the register
  // port reset and the handshake, so a core reset cannot cut short an access
  // that has been acknowledged. A new access waits for the core reset to end.
  // The core reset is synchronous to clk, so an access either sees every
  // register as it was or is held off.
  assign access = req_sync & ~ack_flag & rst_n;
  assign write = access & we_held;

  always_ff @(posedge clk) begin
    if (!cfg_rst_core_n) begin
      ack_flag <= 1'b0;
    end else begin
      if (access) begin
        ack_flag <= 1'b1;
      end else if (!req_sync) begin
        ack_flag <= 1'b0;
      end
    end
  end

  // read data, clocked by an access
  clock_gate u_cg_hold (
    .clk     (clk),
    .en      (access | ~cfg_rst_core_n),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!cfg_rst_core_n) begin
      read_hold <= '0;
    end else begin
      read_hold <= read_value;
    end
  end

  // metal revision from tie cells
  metal_rev #(
    .VALUE (dpu_rev_pkg::METAL_REV)
  ) u_metal_rev (
    .rev (metal_revision)
  );

  // register file
  always_comb begin
    case (addr_held)
      ADDR_ROWS: read_value = 32'(rows_m1);
      ADDR_CHUNKS: read_value = 32'(chunks_m1);
      ADDR_PASSES: read_value = 32'(passes_m1);
      ADDR_STATUS: read_value = {28'd0, start_lost, kind_sticky, draining, busy};
      ADDR_JOBS: read_value = {16'd0, jobs};
      ADDR_ID: read_value = ID_VALUE;
      ADDR_REV: read_value = {16'd0, dpu_rev_pkg::BASE_REV, metal_revision};
      default: read_value = '0;
    endcase
  end

  // job registers, clocked by a write
  clock_gate u_cg_config (
    .clk     (clk),
    .en      (write | ~rst_n),
    .test_en (scan_en),
    .gclk    (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!rst_n) begin
      rows_m1 <= '0;
      chunks_m1 <= '0;
      passes_m1 <= '0;
    end else begin
      if (addr_held == ADDR_ROWS) begin
        rows_m1 <= wdata_held[ROW_BITS-1:0];
      end
      if (addr_held == ADDR_CHUNKS) begin
        chunks_m1 <= wdata_held[CHUNK_BITS-1:0];
      end
      if (addr_held == ADDR_PASSES) begin
        passes_m1 <= wdata_held[PASS_BITS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kind_sticky <= 1'b0;
      start_lost <= 1'b0;
      jobs <= '0;
    end else begin
      // a new error wins over a clear in the same cycle
      if (kind_error) begin
        kind_sticky <= 1'b1;
      end else if (write && addr_held == ADDR_STATUS && wdata_held[2]) begin
        kind_sticky <= 1'b0;
      end
      // a START that the sequencer ignores is lost, and a new loss wins over
      // a clear in the same cycle
      if (start && busy) begin
        start_lost <= 1'b1;
      end else if (write && addr_held == ADDR_STATUS && wdata_held[3]) begin
        start_lost <= 1'b0;
      end
      jobs <= jobs + {15'd0, job_done};
    end
  end

  assign start = write & (addr_held == ADDR_CTRL) & wdata_held[0];

  // START_LOST against its rule, in every cycle once the core reset has been
  // held for four cycles, as in job_seq. A START taken by the sequencer raises
  // BUSY in the next cycle. The flags have no other load, so synthesis drops
  // them.
  logic [1:0] reset_cycles = '0;
  logic checked = 1'b0;
  logic reset_before;
  logic start_before;
  logic busy_before;
  logic clear_before;
  logic lost_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_cycles <= reset_cycles + 2'(reset_cycles != 2'd3);
      checked <= checked | (reset_cycles == 2'd3);
    end else begin
      reset_cycles <= '0;
    end
    reset_before <= !rst_n;
    start_before <= start;
    busy_before <= busy;
    clear_before <= write && addr_held == ADDR_STATUS && wdata_held[3];
    lost_before <= start_lost;
  end

  always @(posedge clk) begin
    if (checked && reset_before) begin
      assert (!start_lost) else $error("reg_port: START_LOST not cleared by the core reset");
    end else if (checked && start_before && busy_before) begin
      assert (start_lost) else $error("reg_port: START while BUSY did not set START_LOST");
    end else if (checked && clear_before) begin
      assert (!start_lost) else $error("reg_port: writing 1 to STATUS[3] did not clear START_LOST");
    end else if (checked) begin
      assert (start_lost == lost_before) else $error("reg_port: START_LOST changed without a START while BUSY or a clear");
    end
    if (checked && !reset_before && start_before && !lost_before) begin
      assert ((busy && !busy_before) != start_lost)
        else $error("reg_port: a START both started a job and set START_LOST, or neither");
    end
  end

  // register port side
  sync_2ff u_sync_ack (
    .clk   (cfg_clk),
    .rst_n (cfg_rst_n),
    .d     (ack_flag),
    .q     (ack_sync)
  );

  // read data is taken when the acknowledge arrives and shown with it
  always_ff @(posedge cfg_clk) begin
    if (!cfg_rst_n) begin
      ack_out <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      ack_out <= ack_sync;
      if (ack_sync && !ack_out) begin
        cfg_rdata <= read_hold;
      end
    end
  end

  // the acknowledge falls with the synchronized reset, not one cycle after it
  assign cfg_ack = ack_out & cfg_rst_n;

endmodule
