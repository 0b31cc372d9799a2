--- a/rtl/dpu_rev_pkg.sv
+++ b/rtl/dpu_rev_pkg.sv
@@ -1,6 +1,6 @@
 package dpu_rev_pkg;
 
   localparam logic [7:0] BASE_REV = 8'd1;
-  localparam logic [7:0] METAL_REV = 8'd0;
+  localparam logic [7:0] METAL_REV = 8'd1;
 
 endpackage
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -42,6 +42,7 @@
   logic        write;
   logic [31:0] read_value;
   logic        kind_sticky;
+  logic        start_lost;
   logic [15:0] jobs;
   logic        ack_sync;
   logic        ack_out;
@@ -112,7 +113,7 @@
       ADDR_ROWS: read_value = 32'(rows_m1);
       ADDR_CHUNKS: read_value = 32'(chunks_m1);
       ADDR_PASSES: read_value = 32'(passes_m1);
-      ADDR_STATUS: read_value = {29'd0, kind_sticky, draining, busy};
+      ADDR_STATUS: read_value = {28'd0, start_lost, kind_sticky, draining, busy};
       ADDR_JOBS: read_value = {16'd0, jobs};
       ADDR_ID: read_value = ID_VALUE;
       ADDR_REV: read_value = {16'd0, dpu_rev_pkg::BASE_REV, metal_revision};
@@ -126,6 +127,7 @@
       chunks_m1 <= '0;
       passes_m1 <= '0;
       kind_sticky <= 1'b0;
+      start_lost <= 1'b0;
       jobs <= '0;
     end else begin
       if (write && addr_held == ADDR_ROWS) begin
@@ -143,6 +145,13 @@
       end else if (write && addr_held == ADDR_STATUS && wdata_held[2]) begin
         kind_sticky <= 1'b0;
       end
+      // a START that the sequencer ignores is lost, and a new loss wins over
+      // a clear in the same cycle
+      if (start && busy) begin
+        start_lost <= 1'b1;
+      end else if (write && addr_held == ADDR_STATUS && wdata_held[3]) begin
+        start_lost <= 1'b0;
+      end
       jobs <= jobs + {15'd0, job_done};
     end
   end
