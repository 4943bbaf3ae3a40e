diff -ru a/rtl/config_decoder.sv b/rtl/config_decoder.sv
--- a/rtl/config_decoder.sv	2026-12-26 17:58:27.979869449 +0000
+++ b/rtl/config_decoder.sv	2026-12-26 17:58:28.167432725 +0000
@@ -23,7 +23,8 @@
   output logic                 line_start,
   input  logic                 line_done,
   output logic                 window_en,       // held for the line
-  output logic [15:0]          log_offset       // held for the line
+  output logic [15:0]          log_offset,      // held for the line
+  output logic [3:0]           wall_bins        // held for the line
 );
 
   localparam logic [2:0] TYPE_SAMPLE = 3'd0;
@@ -34,6 +35,7 @@
   localparam logic [6:0] ADDRESS_CONTROL    = 7'h00;
   localparam logic [6:0] ADDRESS_LOG_OFFSET = 7'h01;
   localparam logic [6:0] ADDRESS_FILL_LIMIT = 7'h02;
+  localparam logic [6:0] ADDRESS_WALL_BINS  = 7'h03;
 
   // Cycles after a gap start in which every gate counts as pending, to cover the time until
   // refill_busy comes back from the partitions.
@@ -63,6 +65,7 @@
   logic          control_window_en;
   logic [15:0]   control_log_offset;
   logic [5:0]    fill_limit;
+  logic [3:0]    control_wall_bins;
   logic          line_active;
   logic          line_pending;
 
@@ -165,11 +168,13 @@
       control_window_en  <= 1'b1;
       control_log_offset <= '0;
       fill_limit         <= 6'd32;
+      control_wall_bins  <= '0;
     end else if (take && packet_type == TYPE_CONFIG) begin
       case (packet_gate)
         ADDRESS_CONTROL:    control_window_en  <= packet_value[0];
         ADDRESS_LOG_OFFSET: control_log_offset <= packet_value[15:0];
         ADDRESS_FILL_LIMIT: fill_limit         <= packet_value[5:0];
+        ADDRESS_WALL_BINS:  control_wall_bins  <= packet_value[3:0];
         default:            ;
       endcase
     end
@@ -188,6 +193,7 @@
       line_start   <= 1'b0;
       window_en    <= 1'b1;
       log_offset   <= '0;
+      wall_bins    <= '0;
     end else begin
       line_start <= start_now;
       if (start_now) begin
@@ -195,6 +201,7 @@
         line_pending <= line_pending & line_packet;
         window_en    <= control_window_en;
         log_offset   <= control_log_offset;
+        wall_bins    <= control_wall_bins;
       end else begin
         line_active  <= line_running;
         line_pending <= line_pending | line_packet;
diff -ru a/rtl/doppler_gapfill.sv b/rtl/doppler_gapfill.sv
--- a/rtl/doppler_gapfill.sv	2026-12-26 17:58:27.980030802 +0000
+++ b/rtl/doppler_gapfill.sv	2026-12-26 17:58:28.167996873 +0000
@@ -56,6 +56,7 @@
   logic                 line_done;
   logic                 window_en;
   logic [15:0]          log_offset;
+  logic [3:0]           wall_bins;
   logic                 fetch_next;
   logic                 group_done;
   logic                 group_valid;
@@ -143,7 +144,8 @@
     .line_start    (line_start),
     .line_done     (line_done),
     .window_en     (window_en),
-    .log_offset    (log_offset)
+    .log_offset    (log_offset),
+    .wall_bins     (wall_bins)
   );
 
   // PARTITIONS
@@ -296,6 +298,7 @@
     .in_q       (bin_q),
     .in_last    (bin_last),
     .log_offset (log_offset),
+    .wall_bins  (wall_bins),
     .out_valid  (power_valid),
     .out_value  (power_value),
     .out_last   (power_last)
diff -ru a/rtl/log_power.sv b/rtl/log_power.sv
--- a/rtl/log_power.sv	2026-12-26 17:58:27.979972633 +0000
+++ b/rtl/log_power.sv	2026-12-26 17:58:28.167746323 +0000
@@ -8,6 +8,7 @@
   input  logic [23:0] in_q,
   input  logic        in_last,
   input  logic [15:0] log_offset,
+  input  logic [3:0]  wall_bins,
 
   output logic        out_valid,
   output logic [15:0] out_value,
@@ -16,6 +17,9 @@
 
   logic [3:0]         valid;
   logic [3:0]         last;
+  logic [5:0]         bin;
+  logic               blank;
+  logic [1:0]         blank_q;
 
   logic signed [11:0] high_i;
   logic signed [11:0] high_q;
@@ -56,6 +60,23 @@
     square_low_q  <= low_q * low_q;
   end
 
+  // WALL-FILTER BLANKING
+  // Bins k with min(k, 64 - k) < wall_bins go out as a zero power. The flag
+  // clears nonzero_q, so the shift and the offset subtraction stay as they are.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      bin <= '0;
+    end else if (in_valid) begin
+      bin <= bin + 6'd1;
+    end
+  end
+
+  assign blank = ({2'b00, wall_bins} > bin) | ({3'b000, wall_bins} > 7'd64 - {1'b0, bin});
+
+  always_ff @(posedge clk) begin
+    blank_q <= {blank_q[0], blank};
+  end
+
   // POWER
   assign high_sum  = square_high_i + square_high_q;
   assign cross_sum = cross_i + cross_q;
@@ -79,7 +100,7 @@
   always_ff @(posedge clk) begin
     power_held    <= power;
     leading_one_q <= leading_one;
-    nonzero_q     <= |power;
+    nonzero_q     <= (|power) & ~blank_q[1];
   end
 
   // VALUE
