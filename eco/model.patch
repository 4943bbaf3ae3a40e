--- a/tb/gapfill_model_pkg.sv	2026-12-26 17:59:12.757588403 +0000
+++ b/tb/gapfill_model_pkg.sv	2026-12-26 17:59:17.264385013 +0000
@@ -366,6 +366,16 @@
     return (value < 0) ? 0 : value;
   endfunction
 
+  // WALL-FILTER BLANKING
+
+  // Bins whose distance from DC, counted both ways round, is below WALL_BINS.
+  function automatic bit wall_blanked(int k, int wall_bins);
+    /*verilator no_inline_task*/
+    int distance;
+    distance = (k < 64 - k) ? k : 64 - k;
+    return distance < (wall_bins & 4'hf);
+  endfunction
+
   // SPECTRUM
 
   function automatic void transform(input cplx_t s[64], input bit window_en, output cplx_t spectrum_bins[64]);
@@ -382,11 +392,11 @@
   endfunction
 
   function automatic void spectrum(input cplx_t s[64], input bit window_en, input int log_offset,
-                                   output int bin_values[64]);
+                                   output int bin_values[64], input int wall_bins = 0);
     /*verilator no_inline_task*/
     cplx_t x[64];
     transform(s, window_en, x);
-    for (int k = 0; k < 64; k++) bin_values[k] = log_bin(x[k], log_offset);
+    for (int k = 0; k < 64; k++) bin_values[k] = wall_blanked(k, wall_bins) ? 0 : log_bin(x[k], log_offset);
   endfunction
 
 endpackage
--- a/tb/model_tb.sv	2026-12-26 17:59:12.757648175 +0000
+++ b/tb/model_tb.sv	2026-12-26 17:59:23.895824859 +0000
@@ -696,6 +696,59 @@
                      e, largest_coefficient(a, e), worst_part(a)));
   endtask
 
+  // WALL-FILTER BLANKING
+
+  // Random full-scale windows, every WALL_BINS value and two with bits beyond 3:0. Blanked bins
+  // must be 0 at any LOG_OFFSET, and every other bin must keep its unblanked value.
+  task automatic wall_blanking();
+    int values[18];
+    cplx_t s[64];
+    int plain[64];
+    int blanked[64];
+    int wall_bins;
+    int offset;
+    int expected_count;
+    int count;
+    bit ok;
+    bit edges_ok;
+
+    for (int n = 0; n < 16; n++) values[n] = n;
+    values[16] = 32'hfff2;
+    values[17] = 32'h0010;
+    ok = 1;
+    for (int trial = 0; trial < 8; trial++) begin
+      for (int n = 0; n < 64; n++) begin
+        s[n].i = int'(next_random() % 65536) - 32768;
+        s[n].q = int'(next_random() % 65536) - 32768;
+      end
+      offset = (trial < 4) ? 0 : 20000;
+      spectrum(s, trial % 2, offset, plain);
+      for (int value = 0; value < 18; value++) begin
+        wall_bins = values[value] & 15;
+        spectrum(s, trial % 2, offset, blanked, values[value]);
+        expected_count = (wall_bins == 0) ? 0 : 2 * wall_bins - 1;
+        count = 0;
+        for (int k = 0; k < 64; k++) begin
+          if (k < wall_bins || k > 64 - wall_bins) begin
+            count++;
+            ok &= (blanked[k] == 0);
+          end else begin
+            ok &= (blanked[k] == plain[k]);
+          end
+        end
+        ok &= (count == expected_count);
+      end
+    end
+
+    // the cases of the register's description
+    edges_ok = !wall_blanked(0, 0) && !wall_blanked(63, 0) && wall_blanked(0, 1) && !wall_blanked(1, 1) && !wall_blanked(63, 1);
+    edges_ok &= wall_blanked(1, 2) && wall_blanked(63, 2) && !wall_blanked(2, 2) && !wall_blanked(62, 2);
+    edges_ok &= wall_blanked(14, 15) && !wall_blanked(15, 15) && wall_blanked(50, 15) && !wall_blanked(49, 15);
+    edges_ok &= wall_blanked(1, 32'hfff2) && !wall_blanked(2, 32'hfff2) && !wall_blanked(0, 32'h0010);
+    report("wall-filter blanking", ok && edges_ok,
+           "WALL_BINS 0 to 15, 0xFFF2 and 0x10 on 8 random windows: 2N - 1 bins nearest DC sent as 0 at LOG_OFFSET 0 and 20000, the others unchanged");
+  endtask
+
   // SWEEP
 
   initial begin
@@ -722,6 +775,7 @@
     noise_sweep();
     full_scale();
     large_coefficient_gate();
+    wall_blanking();
 
     report("all fits", bad_fits == 0 && worst_k_part <= 8191 && worst_k_power <= 64'sd67108864 && worst_e <= 8,
            $sformatf("%0d fits, largest |k part| %0d, largest |k|^2 %0d (2^26 = 67108864), largest e %0d, largest |a part| %0d, largest coefficient %.2f",
