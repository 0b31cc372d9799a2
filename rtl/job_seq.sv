module job_seq
  import dpu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  start,
  input  logic [ROW_BITS-1:0]   rows_m1,
  input  logic [CHUNK_BITS-1:0] chunks_m1,
  input  logic [PASS_BITS-1:0]  passes_m1,
  output logic                  busy,
  output logic                  draining,
  output logic                  kind_error,

  input  logic                  head_valid,
  input  logic                  head_kind,
  output logic                  head_pop,
  output logic                  rx_enable,

  output logic                  ab_rd_en,
  output logic                  ab_rd_bank,
  output logic [7:0]            ab_rd_addr,
  output logic                  ab_even_writable,
  output logic                  ab_wr_even,
  output logic                  ab_wr_odd,
  output logic [7:0]            ab_wr_addr,

  output logic                  bc_valid,
  output logic                  bc_first,
  output logic                  bc_last,
  output logic                  bc_pass_first,
  output logic [CHUNK_BITS-1:0] bc_chunk,
  output logic [ROW_BITS-1:0]   bc_row,

  output logic [TILES-1:0]      wt_we,
  output logic [CHUNK_BITS-1:0] wt_entry,

  input  logic [TILES-1:0]      wb_done,
  input  logic                  beat_read,
  output logic [TILES-1:0]      dr_req,
  output logic [ROW_BITS-1:0]   dr_row,
  output logic                  dr_last
);

  localparam int VEC_COUNT_BITS = ROW_BITS + CHUNK_BITS + 1;
  localparam int BEAT_COUNT_BITS = VEC_COUNT_BITS - 1;
  localparam int WT_COUNT_BITS = 2 + CHUNK_BITS;
  localparam int SLOTS = 512;
  localparam int RES_BEATS = 256;

  typedef enum logic [1:0] {
    IDLE,
    WEIGHT,
    ACT,
    FINISH
  } state_t;

  state_t                     state;
  state_t                     state_next;
  logic [ROW_BITS-1:0]        job_rows_m1;
  logic [CHUNK_BITS-1:0]      job_chunks_m1;
  logic [PASS_BITS-1:0]       job_passes_m1;
  logic [VEC_COUNT_BITS-1:0]  vec_total;
  logic [BEAT_COUNT_BITS-1:0] beat_last;
  logic [PASS_BITS-1:0]       pass;
  logic [PASS_BITS-1:0]       pass_next;
  logic                       last_pass;
  logic                       job_clk;

  logic [WT_COUNT_BITS-1:0]   wt_count;
  logic [BEAT_COUNT_BITS-1:0] wr_beat;
  logic                       half_even;
  logic                       half_odd;
  logic [9:0]                 occupancy;
  logic                       phase;

  logic                       bc_go;
  logic [VEC_COUNT_BITS-1:0]  rd_vec;
  logic [CHUNK_BITS-1:0]      chunk;
  logic [ROW_BITS-1:0]        row;

  logic                       expect_weight;
  logic                       expect_act;
  logic                       wrong_kind;
  logic                       weight_take;
  logic                       act_write;
  logic                       write_even;
  logic                       write_odd;
  logic                       beat_done;
  logic                       vec_left;
  logic                       rd_fire;
  logic                       pass_init;

  logic                       drain_active;
  logic                       drain_arm;
  logic [ROW_BITS-1:0]        drain_rows_m1;
  logic [ROW_BITS-1:0]        drain_row;
  logic [1:0]                 drain_tile;
  logic                       drain_gap;
  logic [8:0]                 credits;
  logic [TILES-1:0]           wb_seen;
  logic [ROW_BITS:0]          wb_count [TILES];
  logic [TILES-1:0]           tile_reported;
  logic                       row_reported;
  logic                       drain_issue;
  logic                       drain_end;

  assign last_pass = pass == job_passes_m1;

  // beat routing
  assign expect_weight = (state == WEIGHT) | ((state == FINISH) & ~last_pass);
  assign expect_act = state == ACT;
  assign wrong_kind = head_valid & ((expect_weight & ~head_kind) | (expect_act & head_kind));
  assign weight_take = head_valid & head_kind & (state == WEIGHT);

  // Bank `phase` is read and the other bank is written, so an activation beat
  // goes in one half per cycle and takes exactly two cycles.
  assign act_write = head_valid & ~head_kind & expect_act & (occupancy <= 10'(SLOTS - 2));
  assign write_even = act_write & phase & ~half_even;
  assign write_odd = act_write & ~phase & ~half_odd;
  assign beat_done = (write_even & half_odd) | (write_odd & half_even);

  assign head_pop = wrong_kind | weight_take | beat_done;
  assign kind_error = wrong_kind;

  // broadcast read
  assign vec_left = rd_vec != vec_total;
  assign rd_fire = bc_go & vec_left & (occupancy != 10'd0) & (rd_vec[0] == phase);

  // job and pass state
  always_comb begin
    state_next = state;
    pass_next = pass;
    case (state)
      IDLE: begin
        if (start) begin
          state_next = WEIGHT;
          pass_next = '0;
        end
      end
      WEIGHT: begin
        if (weight_take && wt_count == '1) begin
          state_next = ACT;
        end
      end
      ACT: begin
        if (beat_done && wr_beat == beat_last) begin
          state_next = FINISH;
        end
      end
      default: begin
        if (!vec_left) begin
          if (last_pass) begin
            state_next = IDLE;
          end else begin
            state_next = WEIGHT;
            pass_next = pass + 1'b1;
          end
        end
      end
    endcase
  end

  assign pass_init = (state_next == WEIGHT) & (state != WEIGHT);

  // weight beats for the next pass may wait in the queue during FINISH
  assign rx_enable = (state_next == WEIGHT) | (state_next == ACT) | ((state_next == FINISH) & (pass_next != job_passes_m1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass <= '0;
    end else begin
      state <= state_next;
      pass <= pass_next;
    end
  end

  // The job's sizes and their products are clocked at a START and through
  // WEIGHT, which lasts far longer than the two cycles that the products take.
  // Outside that they hold. Before the first START they keep their reset value
  // where an always-clocked register would hold the product of zeros, which
  // nothing reads before ACT.
  clock_gate u_cg_job (
    .clk     (clk),
    .en      ((state == IDLE & start) | (state == WEIGHT) | ~rst_n),
    .test_en (scan_en),
    .gclk    (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (!rst_n) begin
      job_rows_m1 <= '0;
      job_chunks_m1 <= '0;
      job_passes_m1 <= '0;
    end else if (state == IDLE && start) begin
      job_rows_m1 <= rows_m1;
      job_chunks_m1 <= chunks_m1;
      job_passes_m1 <= passes_m1;
    end
  end

  // Both products settle during the weight load of the first pass.
  always_ff @(posedge job_clk) begin
    if (!rst_n) begin
      vec_total <= '0;
      beat_last <= '0;
    end else begin
      vec_total <= ({{(VEC_COUNT_BITS-ROW_BITS){1'b0}}, job_rows_m1} + 1'b1) * ({{(VEC_COUNT_BITS-CHUNK_BITS){1'b0}}, job_chunks_m1} + 1'b1);
      beat_last <= BEAT_COUNT_BITS'((vec_total - 1'b1) >> 1);
    end
  end

  // operand counters and buffer occupancy
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wt_count <= '0;
      wr_beat <= '0;
      half_even <= 1'b0;
      half_odd <= 1'b0;
      occupancy <= '0;
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
      if (pass_init) begin
        wt_count <= '0;
        wr_beat <= '0;
        half_even <= 1'b0;
        half_odd <= 1'b0;
        occupancy <= '0;
      end else begin
        if (weight_take) begin
          wt_count <= wt_count + 1'b1;
        end
        if (beat_done) begin
          wr_beat <= wr_beat + 1'b1;
          half_even <= 1'b0;
          half_odd <= 1'b0;
        end else begin
          if (write_even) begin
            half_even <= 1'b1;
          end
          if (write_odd) begin
            half_odd <= 1'b1;
          end
        end
        occupancy <= occupancy + (beat_done ? 10'd2 : 10'd0) - {9'd0, rd_fire};
      end
    end
  end

  // broadcast counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_go <= 1'b0;
      rd_vec <= '0;
      chunk <= '0;
      row <= '0;
    end else if (pass_init) begin
      bc_go <= 1'b0;
      rd_vec <= '0;
      chunk <= '0;
      row <= '0;
    end else begin
      // the first pass of a job waits until the previous drain has read every row
      if ((state == ACT || state == FINISH) && (pass != '0 || !drain_active)) begin
        bc_go <= 1'b1;
      end
      if (rd_fire) begin
        rd_vec <= rd_vec + 1'b1;
        if (chunk == job_chunks_m1) begin
          chunk <= '0;
          row <= row + 1'b1;
        end else begin
          chunk <= chunk + 1'b1;
        end
      end
    end
  end

  // broadcast controls, aligned with the buffer read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 1'b0;
      bc_first <= 1'b0;
      bc_last <= 1'b0;
      bc_pass_first <= 1'b0;
      bc_chunk <= '0;
      bc_row <= '0;
    end else begin
      bc_valid <= rd_fire;
      bc_first <= chunk == '0;
      bc_last <= chunk == job_chunks_m1;
      bc_pass_first <= pass == '0;
      bc_chunk <= chunk;
      bc_row <= row;
    end
  end

  assign ab_rd_en = rd_fire;
  assign ab_rd_bank = rd_vec[0];
  assign ab_rd_addr = rd_vec[8:1];
  assign ab_even_writable = phase;
  assign ab_wr_even = write_even;
  assign ab_wr_odd = write_odd;
  assign ab_wr_addr = wr_beat[7:0];

  // weight beats go to the tiles in the cycle they leave the queue
  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      wt_we[t] = weight_take & (wt_count[WT_COUNT_BITS-1:CHUNK_BITS] == 2'(t));
    end
  end

  assign wt_entry = wt_count[CHUNK_BITS-1:0];

  // drain of the last pass
  assign drain_arm = rd_fire & (rd_vec == '0) & last_pass;

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      tile_reported[t] = wb_count[t] > {1'b0, drain_row};
    end
  end

  assign row_reported = &tile_reported;

  // A drain read never shares a beat with a row-switch read, and at most one
  // request leaves every other cycle because the normalizer takes two sums from it.
  assign drain_issue = drain_active & row_reported & ~drain_gap & (credits != 9'd0) & ~(bc_valid & bc_first);
  assign drain_end = (drain_tile == 2'd3) & (drain_row == drain_rows_m1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wb_seen <= '0;
      drain_active <= 1'b0;
      drain_rows_m1 <= '0;
      drain_row <= '0;
      drain_tile <= '0;
      drain_gap <= 1'b0;
      credits <= 9'(RES_BEATS);
      for (int t = 0; t < TILES; t++) begin
        wb_count[t] <= '0;
      end
    end else begin
      wb_seen <= wb_done;
      drain_gap <= drain_issue;
      credits <= credits - {8'd0, drain_issue} + {8'd0, beat_read};
      if (drain_arm) begin
        drain_active <= 1'b1;
        drain_rows_m1 <= job_rows_m1;
        drain_row <= '0;
        drain_tile <= '0;
        for (int t = 0; t < TILES; t++) begin
          wb_count[t] <= '0;
        end
      end else begin
        if (drain_active) begin
          for (int t = 0; t < TILES; t++) begin
            wb_count[t] <= wb_count[t] + {{ROW_BITS{1'b0}}, wb_seen[t]};
          end
        end
        if (drain_issue) begin
          drain_tile <= drain_tile + 1'b1;
          if (drain_tile == 2'd3) begin
            drain_row <= drain_row + 1'b1;
          end
          if (drain_end) begin
            drain_active <= 1'b0;
          end
        end
      end
    end
  end

  always_comb begin
    for (int t = 0; t < TILES; t++) begin
      dr_req[t] = drain_issue & (drain_tile == 2'(t));
    end
  end

  assign dr_row = drain_row;
  assign dr_last = drain_issue & drain_end;

  // status
  assign busy = state != IDLE;
  assign draining = busy | drain_active;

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
      assert (!(drain_issue && !row_reported)) else $error("job_seq: drain of a row not reported by every tile");
      assert (!(drain_issue && bc_valid && bc_first)) else $error("job_seq: drain read in a beat with a first chunk");
      assert (!(bc_valid && (wt_we != '0))) else $error("job_seq: weight beat in a broadcast beat");
      assert (!(drain_arm && drain_active)) else $error("job_seq: drain armed while the previous drain runs");
    end
  end

endmodule
