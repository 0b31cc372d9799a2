module acc_store
  import dpu_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,

  // reads, cycle 0
  input  logic                       switch_read,
  input  logic [ROW_BITS-1:0]        switch_row,
  input  logic                       drain_read,
  input  logic [ROW_BITS-1:0]        drain_row,

  // parked record, cycle 4
  output logic [ROW_REC_BITS-1:0]    parked,

  // start record taken by the loop, cycle 5
  input  logic                       parked_use,

  // write-back, cycle 6
  input  logic                       write_back,
  input  logic [ROW_BITS-1:0]        write_row,
  input  logic [ROW_REC_BITS-1:0]    write_record,

  // drain data, cycle 3
  output logic                       drain_valid,
  output logic [ROW_REC_BITS-1:0]    drain_data,

  // write-back done, cycle 8
  output logic                       write_done
);

  localparam int SLICES = (ROW_REC_BITS + 63) / 64;
  localparam int BANKS = 2;
  localparam int ADDR_BITS = ROW_BITS - 1;

  logic                      read_clk;
  logic                      park_clk;
  logic                      write_clk;

  logic                      switch1;
  logic                      switch2;
  logic                      switch3;
  logic                      drain1;
  logic                      drain2;
  logic [ROW_BITS-1:0]       read_row1;
  logic [BANKS-1:0]          read_enable;
  logic                      read_bank2;

  logic [BANKS-1:0][SLICES*64-1:0] bank_data;
  logic [SLICES*64-1:0]            read_word;
  logic [ROW_REC_BITS-1:0]         read_q;

  logic                      write7;
  logic [ROW_BITS-1:0]       write_row7;
  logic [SLICES*64-1:0]      write_word7;
  logic [BANKS-1:0]          write_enable;

  // read issue
  always_ff @(posedge clk) begin
    if (rst) begin
      switch1 <= 1'b0;
      drain1 <= 1'b0;
      switch2 <= 1'b0;
      drain2 <= 1'b0;
      switch3 <= 1'b0;
      drain_valid <= 1'b0;
    end else begin
      switch1 <= switch_read;
      drain1 <= drain_read;
      switch2 <= switch1;
      drain2 <= drain1;
      switch3 <= switch2;
      drain_valid <= drain2;
    end
  end

  always_ff @(posedge clk) begin
    if (switch_read | drain_read) begin
      read_row1 <= drain_read ? drain_row : switch_row;
    end
  end

  always_ff @(posedge clk) begin
    if (switch1 | drain1) begin
      read_bank2 <= read_row1[ROW_BITS-1];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_enable
    assign read_enable[b] = (switch1 | drain1) & (read_row1[ROW_BITS-1] == b);
    assign write_enable[b] = write7 & (write_row7[ROW_BITS-1] == b);
  end

  // two row banks of 64-bit slices
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar k = 0; k < SLICES; k++) begin : g_slice
      sram_2p_64x64 u_sram (
        .clk     (clk),
        .rst     (rst),
        .scan_en (scan_en),
        .ren     (read_enable[b]),
        .raddr   (read_row1[ADDR_BITS-1:0]),
        .rdata   (bank_data[b][64*k +: 64]),
        .wen     (write_enable[b]),
        .waddr   (write_row7[ADDR_BITS-1:0]),
        .wdata   (write_word7[64*k +: 64])
      );
    end
  end

  // bank select and retiming register
  assign read_word = bank_data[read_bank2];

  clock_gate u_cg_read (
    .clk     (clk),
    .en      (switch2 | drain2 | rst),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_q <= read_word[ROW_REC_BITS-1:0];
  end

  assign drain_data = read_q;

  clock_gate u_cg_park (
    .clk     (clk),
    .en      (switch3 | rst),
    .test_en (scan_en),
    .gclk    (park_clk)
  );

  always_ff @(posedge park_clk) begin
    parked <= read_q;
  end

  // write-back
  clock_gate u_cg_write (
    .clk     (clk),
    .en      (write_back | rst),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_row7 <= write_row;
    write_word7 <= {{(SLICES*64-ROW_REC_BITS){1'b0}}, write_record};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write7 <= 1'b0;
      write_done <= 1'b0;
    end else begin
      write7 <= write_back;
      write_done <= write7;
    end
  end

  // The hazard checks start once the reset has been held for four cycles, and
  // never judge the state that a register held before it, either at power-up
  // or after a scan shift, which leaves arbitrary values behind. From random
  // power-up values the reset pipeline from the top's synchronizer can pulse
  // for up to three cycles ahead of the real reset, with the top's state still
  // arbitrary. The flags have no other load, so synthesis drops them.
  logic [1:0] reset_cycles = '0;
  logic checked = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_cycles <= '0;
      checked <= 1'b0;
    end else if (rst) begin
      reset_cycles <= reset_cycles + 2'(reset_cycles != 2'd3);
      checked <= checked | (reset_cycles == 2'd3);
    end else begin
      reset_cycles <= '0;
    end
  end

  // A check that looks k cycles back waits until the reset has been low for
  // k cycles, because a short reset clears the pipeline but not the history.
  logic [2:0] run_cycles = '0;

  always_ff @(posedge clk) begin
    if (rst || scan_en) begin
      run_cycles <= '0;
    end else begin
      run_cycles <= run_cycles + 3'(run_cycles != 3'd7);
    end
  end

  // read port hazards
  always_ff @(posedge clk) begin
    if (!rst && checked) begin
      assert (!(switch_read && drain_read))
        else $error("drain read in a beat with a row-switch read");
    end
    if (!rst && checked && run_cycles >= 3'd4) begin
      assert (parked_use == $past(switch1, 4))
        else $error("row-switch read not used exactly 4 cycles after its issue");
    end
  end

  // A row's own write-back comes at least six cycles after its row-switch
  // read, so a write of the same row sooner than that is an older record that
  // the read has overtaken.
  for (genvar k = 1; k <= 5; k++) begin : g_overtake
    always_ff @(posedge clk) begin
      if (!rst && checked && run_cycles >= 3'(k)) begin
        assert (!(write7 && $past(switch1, k) && $past(read_row1, k) == write_row7))
          else $error("row-switch read of row %0d overtook its write-back by %0d cycles", write_row7, k);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_check
    always_ff @(posedge clk) begin
      if (!rst && checked) begin
        assert (!(read_enable[b] && write_enable[b] && read_row1[ADDR_BITS-1:0] == write_row7[ADDR_BITS-1:0]))
          else $error("read and write of one address in bank %0d", b);
      end
    end
  end

endmodule
