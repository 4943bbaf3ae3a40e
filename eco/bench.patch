--- a/tb/doppler_gapfill_tb.sv	2026-12-26 17:59:12.757442510 +0000
+++ b/tb/doppler_gapfill_tb.sv	2026-12-26 18:03:33.563167270 +0000
@@ -288,6 +288,7 @@
   bit window_en_reg;
   int log_offset_reg;
   int fill_limit_reg;
+  int wall_bins_reg;
 
   longint stream_index;
   real last_gap_ns;
@@ -313,6 +314,7 @@
     window_en_reg = 1;
     log_offset_reg = 0;
     fill_limit_reg = 32;
+    wall_bins_reg = 0;
     last_gap_ns = -1.0e12;
     refill_deadline_ns = -1.0e12;
   endfunction
@@ -394,6 +396,7 @@
     real start_ns;
     bit window_en;
     int log_offset;
+    int wall_bins;
   } line_t;
 
   line_t lines[$];
@@ -412,6 +415,7 @@
     line.start_ns = now_ns();
     line.window_en = window_en_reg;
     line.log_offset = log_offset_reg;
+    line.wall_bins = wall_bins_reg;
     if (lines.size() == 0) begin
       lines.push_back(line);
       beat_count = 0;
@@ -456,7 +460,7 @@
       for (int mixed = 0; mixed < 2 && matched < 0; mixed++) begin
         if (mixed == 1 && (version == low || kind_store[gate][slot(version)] != VERSION_SAMPLE)) continue;
         window_of(gate, version, (mixed == 1) ? version - 1 : version, s);
-        spectrum(s, lines[0].window_en, lines[0].log_offset, expected);
+        spectrum(s, lines[0].window_en, lines[0].log_offset, expected, lines[0].wall_bins);
         differ = 0;
         first = -1;
         for (int k = 0; k < 64; k++) begin
@@ -490,6 +494,8 @@
 
     checked_gates++;
     line_checks++;
+    if (lines[0].wall_bins != 0) check_blanking(gate, matched_version, (matched == 1) ? matched_version - 1 : matched_version);
+    else if (no_zero_bin()) open_gates++;
     if (matched == 1) matched_kind_count[3]++;
     else matched_kind_count[kind_store[gate][slot(matched_version)]]++;
 
@@ -511,7 +517,7 @@
     bit same;
     for (int version = version_first[gate]; version <= version_last[gate]; version++) begin
       window_of(gate, version, version, s);
-      spectrum(s, lines[0].window_en, lines[0].log_offset, expected);
+      spectrum(s, lines[0].window_en, lines[0].log_offset, expected, lines[0].wall_bins);
       same = 1;
       for (int k = 0; k < 64; k++) same &= (expected[k] == gate_bins[k]);
       if (same) begin
@@ -522,16 +528,79 @@
       end
     end
     window_of(gate, high, high, s);
-    spectrum(s, !lines[0].window_en, lines[0].log_offset, expected);
+    spectrum(s, !lines[0].window_en, lines[0].log_offset, expected, lines[0].wall_bins);
     same = 1;
     for (int k = 0; k < 64; k++) same &= (expected[k] == gate_bins[k]);
     if (same) begin
       $display("  gate %0d matches the newest state with WINDOW_EN inverted", gate);
       return;
     end
+    for (int wall_bins = 0; wall_bins < 16; wall_bins++) begin
+      if (wall_bins == lines[0].wall_bins) continue;
+      spectrum(s, lines[0].window_en, lines[0].log_offset, expected, wall_bins);
+      same = 1;
+      for (int k = 0; k < 64; k++) same &= (expected[k] == gate_bins[k]);
+      if (same) begin
+        $display("  gate %0d matches the newest state with WALL_BINS %0d instead of %0d", gate, wall_bins, lines[0].wall_bins);
+        return;
+      end
+    end
     $display("  gate %0d bins seen: %0d %0d %0d %0d ... %0d", gate, gate_bins[0], gate_bins[1], gate_bins[2], gate_bins[3], gate_bins[63]);
   endfunction
 
+  // WALL-FILTER BLANKING CHECK
+
+  int wall_sensitive_gates[16];                   // gates checked at each WALL_BINS with power on both sides of both edges
+  int wall_zero_bins;                             // blanked bins seen as 0 where release 2.2 sends a nonzero value
+  int wall_kept_bins;                             // unblanked bins of blanked lines equal to release 2.2
+  int open_gates;                                 // gates checked with nothing blanked and no bin at 0
+
+  function automatic bit no_zero_bin();
+    for (int k = 0; k < 64; k++) if (gate_bins[k] == 0) return 0;
+    return 1;
+  endfunction
+
+  // Blanked bins must be 0 and the others must keep the value of release 2.2, whatever the
+  // model's own rule says. The bins are listed here as pairs k and 64 - k counted out from DC.
+  function automatic void check_blanking(int gate, int version, int pointer_version);
+    cplx_t s[64];
+    int plain[64];
+    bit blank[64];
+    int wall_bins;
+    int count;
+    int wrong;
+    int first;
+    wall_bins = lines[0].wall_bins;
+    for (int k = 0; k < 64; k++) blank[k] = 0;
+    for (int j = 0; j < wall_bins; j++) begin
+      blank[j] = 1;
+      blank[(64 - j) % 64] = 1;
+    end
+    window_of(gate, version, pointer_version, s);
+    spectrum(s, lines[0].window_en, lines[0].log_offset, plain);
+    count = 0;
+    wrong = 0;
+    first = -1;
+    for (int k = 0; k < 64; k++) begin
+      if (blank[k]) count++;
+      if (blank[k] ? (gate_bins[k] != 0) : (gate_bins[k] != plain[k])) begin
+        wrong++;
+        if (first < 0) first = k;
+      end else if (blank[k] && plain[k] != 0) begin
+        wall_zero_bins++;
+      end else if (!blank[k]) begin
+        wall_kept_bins++;
+      end
+    end
+    if (count != 2 * wall_bins - 1)
+      fail($sformatf("testbench: WALL_BINS %0d lists %0d bins, not %0d", wall_bins, count, 2 * wall_bins - 1));
+    if (wrong > 0)
+      fail($sformatf("line %0d gate %0d at WALL_BINS %0d: %0d bins wrong against the blanking rule, first bin %0d %s, seen %0d, release 2.2 value %0d; rule: Interface, Registers (WALL_BINS)",
+                     completed_lines, gate, wall_bins, wrong, first, blank[first] ? "blanked" : "not blanked", gate_bins[first], plain[first]));
+    if (plain[wall_bins - 1] != 0 && plain[wall_bins] != 0 && plain[64 - wall_bins] != 0 && plain[(65 - wall_bins) % 64] != 0)
+      wall_sensitive_gates[wall_bins]++;
+  endfunction
+
   function automatic void take_bin(int value, bit last);
     int gate;
     int bin;
@@ -561,6 +630,7 @@
           fail("testbench stimulus: configuration write or line start too near the end of a line");
         lines[0].window_en = window_en_reg;
         lines[0].log_offset = log_offset_reg;
+        lines[0].wall_bins = wall_bins_reg;
         lines[0].start_ns = now_ns();
       end
     end
@@ -697,11 +767,12 @@
         if (fill > 0) model_refill(fill, stream_index, now_ns());
       end
       2: begin
-        if (packet.field < 2) last_config_ns = now_ns();
+        if (packet.field < 2 || packet.field == 3) last_config_ns = now_ns();
         case (packet.field)
           0: window_en_reg = packet.data[0];
           1: log_offset_reg = packet.data[15:0];
           2: fill_limit_reg = packet.data[5:0];
+          3: wall_bins_reg = packet.data[3:0];
           default: ;
         endcase
       end
@@ -809,6 +880,26 @@
     if (waited >= limit_cycles) fail($sformatf("only %0d beats of a line seen after %0d cycles", beat_count, limit_cycles));
   endtask
 
+  task automatic wait_beats(int beats, int limit_cycles = 40000);
+    int waited;
+    waited = 0;
+    while (lines.size() > 0 && beat_count < beats && waited < limit_cycles) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (waited >= limit_cycles) fail($sformatf("only %0d beats of a line seen after %0d cycles", beat_count, limit_cycles));
+  endtask
+
+  task automatic wait_completed(int count, int limit_cycles = 80000);
+    int waited;
+    waited = 0;
+    while (completed_lines < count && waited < limit_cycles) begin
+      @(posedge clk_core);
+      waited++;
+    end
+    if (waited >= limit_cycles) fail($sformatf("line %0d not finished after %0d cycles, %0d beats of it seen", count, limit_cycles, beat_count));
+  endtask
+
   task automatic run_line();
     send(3, random_below(128), next_random());
     expected_lines++;
@@ -1525,6 +1616,122 @@
     run_line();
   endtask
 
+  // WALL-FILTER BLANKING
+
+  // Samples for gates 0 to 3 alone after a core reset, settled before the next line start.
+  task automatic first_gates(int pulses);
+    for (int pulse = 0; pulse < pulses; pulse++)
+      for (int gate = 0; gate < 4; gate++) send_sample(gate, gate_value(gate, pulse_count[gate]++));
+    wait_sent();
+    #((RACE_NS + SETTLE_NS) * 1ns);
+  endtask
+
+  // The reset falls between clock edges. At an edge the monitor could sample m_axis_tvalid before
+  // its asynchronous clear in the same time step.
+  task automatic core_reset_between_edges();
+    #(0.4 * core_period_ns * 1ns);
+    core_reset(core_reset_ns());
+  endtask
+
+  task automatic run_wall_bins();
+    cplx_t value;
+    int open_before;
+
+    band_gates(0, 128, 0.005, 0.2);
+    ready_percent = 100;
+    idle_percent = 0;
+    fill_history(32);
+
+    // reset value, so nothing is blanked, and a write of 1 during the line for the next one
+    send(3, 0, 0);
+    expected_lines++;
+    expected_checks += 128;
+    wait_sent();
+    wait_gates(40);
+    send(2, 3, 1);
+    wait_sent();
+    wait_completed(1);
+    if (open_gates < 128) fail($sformatf("testbench set-up: only %0d of 128 gates of the first line have every bin above 0", open_gates));
+
+    // N = 1. A write right behind the line start belongs to the next line, and so does a write
+    // with bits 15:4 set after a line start that waits behind this line.
+    send(3, 0, 0);
+    send(2, 3, 32'h0000_0007);
+    expected_lines++;
+    expected_checks += 128;
+    wait_sent();
+    wait_gates(30);
+    send(3, 7'h03, 32'h0000_0005);
+    expected_lines++;
+    expected_checks += 128;
+    wait_sent();
+    wait_gates(60);
+    send(2, 3, 32'h0000_fff2);
+    wait_sent();
+    wait_completed(2);
+
+    // N = 2. Then 15, followed by writes that would alias it: the neighbouring addresses, unknown
+    // addresses, and the neighbouring packet types at address 3 with other values in bits 3:0
+    wait_gates(20);
+    send(2, 3, 32'h0000_5a5f);
+    send(2, 7'h02, 32'h0000_0025);
+    send(2, 7'h01, 32'h0000_0003);
+    send(2, 7'h07, 32'h0000_0004);
+    send(2, 7'h0b, 32'h0000_0005);
+    send(2, 7'h13, 32'h0000_0006);
+    send(2, 7'h23, 32'h0000_0008);
+    send(2, 7'h43, 32'h0000_0009);
+    send(2, 7'h7f, 32'hffff_fffa);
+    send(6, 7'h03, 32'h0000_000b);
+    value = gate_value(3, pulse_count[3]++);
+    value.q = (value.q & ~15) | 12;
+    send_sample(3, value);
+    send(3, 7'h03, 32'h0000_000d);
+    expected_lines++;
+    expected_checks += 128;
+    wait_sent();
+    wait_completed(3);
+
+    // N = 15 under back-pressure: random ready, and ready held low inside the blanked bins at
+    // both ends of some gates
+    ready_percent = 50;
+    for (int gate = 1; gate < 128; gate += 16) begin
+      wait_beats(64 * gate + 4);
+      stall_cycles = 150;
+      wait_beats(64 * (gate + 8) + 53);
+      stall_cycles = 150;
+    end
+    send(3, 0, 0);
+    wait_sent();
+    wait_completed(4);
+    ready_percent = 100;
+
+    // A core reset in the middle of a gate of the next line, which runs at N = 15. The register
+    // must read 0 again, and the bin count must start again from bin 0.
+    wait_beats(64 * 2 + 20);
+    core_reset_between_edges();
+    first_gates(16);
+    open_before = open_gates;
+    send(3, 0, 0);
+    wait_sent();
+    wait_beats(64 * 2 + 37);
+    if (open_gates - open_before < 2) fail($sformatf("after a core reset only %0d gates were checked open with every bin above 0", open_gates - open_before));
+    core_reset_between_edges();
+    first_gates(16);
+    send(2, 3, 9);
+    send(3, 0, 0);
+    wait_sent();
+    wait_gates(4);
+    core_reset_between_edges();
+
+    $display("INFO wall-filter blanking: %0d blanked bins seen at 0 where release 2.2 sends more, %0d other bins of blanked lines equal to release 2.2",
+             wall_zero_bins, wall_kept_bins);
+    $display("INFO gates with power at each blank edge: %0d at N = 1, %0d at N = 2, %0d at N = 15, %0d at N = 9; %0d open gates",
+             wall_sensitive_gates[1], wall_sensitive_gates[2], wall_sensitive_gates[15], wall_sensitive_gates[9], open_gates);
+    if (wall_sensitive_gates[1] < 128 || wall_sensitive_gates[2] < 128 || wall_sensitive_gates[15] < 130 || wall_sensitive_gates[9] < 4)
+      fail("testbench set-up: some gates have no power on a side of a blank edge, where a shifted edge would not show");
+  endtask
+
   // SETUP AND RUN SELECTION
 
   initial begin
@@ -1548,6 +1755,10 @@
     line_checks = 0;
     lost_samples = 0;
     landed_samples = 0;
+    wall_zero_bins = 0;
+    wall_kept_bins = 0;
+    open_gates = 0;
+    for (int value = 0; value < 16; value++) wall_sensitive_gates[value] = 0;
     for (int kind = 0; kind < 4; kind++) matched_kind_count[kind] = 0;
     for (int gate = 0; gate < 128; gate++) begin
       signal_kind[gate] = SIGNAL_ZERO;
@@ -1631,6 +1842,7 @@
       "numerics": run_numerics();
       "short_gap": run_short_gap();
       "configuration": run_configuration();
+      "wall_bins": run_wall_bins();
       default: fail({"unknown run ", test_name});
     endcase
 
