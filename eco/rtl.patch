--- a/rtl/ring_registers.sv
+++ b/rtl/ring_registers.sv
@@ -71,8 +71,10 @@
   localparam logic [7:0] PEAK_BIN      = 8'h10;
   localparam logic [7:0] PEAK_POWER    = 8'h11;
   localparam logic [7:0] LANE_STATUS   = 8'h20;
+  localparam logic [7:0] REVISION      = 8'h30;
 
   localparam logic [31:0] ID_VALUE = 32'h0a5a_0000 + 32'(LANES);
+  localparam logic [31:0] REVISION_VALUE = 32'd1;
 
   logic        write;
   logic        commit;
@@ -82,6 +84,7 @@
   logic        sched_late_seen;
   logic        cand_overflow_seen;
   logic        table_overflow_seen;
+  logic [5:2]  status_clear;
   logic [6:0]  search_count;
   logic [12:0] search_peak_bin;
   logic [31:0] search_peak_power;
@@ -184,6 +187,9 @@
   end
 
   // status flags and search results
+  // a write to STATUS clears the flags written with a one, and an event in the same cycle wins
+  assign status_clear = commit && access_address == STATUS ? access_data[5:2] : 4'd0;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       fft_late_seen       <= 1'b0;
@@ -194,10 +200,10 @@
       search_peak_bin     <= '0;
       search_peak_power   <= '0;
     end else begin
-      fft_late_seen       <= fft_late_seen || fft_late;
-      sched_late_seen     <= sched_late_seen || sched_late;
-      cand_overflow_seen  <= cand_overflow_seen || cand_overflow;
-      table_overflow_seen <= table_overflow_seen || table_overflow;
+      fft_late_seen       <= fft_late_seen && !status_clear[2] || fft_late;
+      sched_late_seen     <= sched_late_seen && !status_clear[3] || sched_late;
+      cand_overflow_seen  <= cand_overflow_seen && !status_clear[4] || cand_overflow;
+      table_overflow_seen <= table_overflow_seen && !status_clear[5] || table_overflow;
       if (search_done) begin
         search_count      <= cand_count;
         search_peak_bin   <= peak_bin;
@@ -283,6 +289,7 @@
       CAND_COUNT:    access_read_data = {25'd0, search_count};
       PEAK_BIN:      access_read_data = {19'd0, search_peak_bin};
       PEAK_POWER:    access_read_data = search_peak_power;
+      REVISION:      access_read_data = REVISION_VALUE;
       default: begin
         for (int lane = 0; lane < LANES; lane++) begin
           if (access_address == LANE_STATUS + 8'(lane)) begin
