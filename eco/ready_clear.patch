--- a/rtl/stream_input.sv
+++ b/rtl/stream_input.sv
@@ -4,7 +4,7 @@
   input  logic              rst_n,          // beamformer reset, synchronized
   input  logic              fifo_rst_n,     // both resets at once, synchronized
   input  logic              scan_en,
-  input  logic              core_rst_n,     // core reset, seen through a synchronizer here
+  input  logic              core_rst_n,     // core reset, synchronized to the core's clock
 
   input  logic [31:0]       s_axis_tdata,
   input  logic [9:0]        s_axis_tuser,
@@ -39,6 +39,7 @@
   logic         beat_valid;
   logic [41:0]  beat_data;
   logic         write_enable;
+  logic         ready_clear_n;
 
   // SYNCHRONIZERS
   sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_request_sync (
@@ -121,7 +122,7 @@
     beat_data <= {s_axis_tuser, s_axis_tdata};
   end
 
-  // The ready register is cleared at once by this domain's reset. The beat flag that samples it
+  // The ready register is cleared at once by either domain's reset. The beat flag that samples it
   // is not, so a reset edge near the clock can only upset this one flop, which settles before the
   // write pointer uses it.
   always_ff @(posedge clk or negedge fifo_rst_n) begin
@@ -144,8 +145,14 @@
   assign used = write_count - read_count;
   assign room = ({1'b0, used} + beat_valid + (s_axis_tvalid & s_axis_tready)) < 7'd32;
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // The core's synchronized reset is released on the second core edge after rst_core_n rises,
+  // at least 34 ns after it fell. By then the synchronizer u_core_reset_seen has raised
+  // reset_seen (by the third edge of this clock after the fall), so the register's data input
+  // is low when the clear ends, and it stays low until the flush is over.
+  assign ready_clear_n = rst_n & core_rst_n;
+
+  always_ff @(posedge clk or negedge ready_clear_n) begin
+    if (!ready_clear_n) begin
       s_axis_tready <= 1'b0;
     end else begin
       s_axis_tready <= (state == OPEN) & ~request_seen & ~reset_seen & room;
