module xprop_tb;

  localparam real CORE_HALF_NS = 4.255;
  localparam real BF_HALF_NS = 6.25;
  localparam int RESET_CYCLES = 20;
  localparam int IDLE_CYCLES = 700;
  localparam int SPECTRUM_WAIT_CYCLES = 3000;
  localparam int BINS_PER_GATE = 64;
  localparam logic [2:0] TYPE_LINE = 3'd3;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_bf = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_bf_n = 1'b0;
  logic [31:0] s_axis_tdata;
  logic [9:0]  s_axis_tuser;
  logic        s_axis_tlast;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic [15:0] m_axis_tdata;
  logic        m_axis_tlast;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [43:0] scan_in = '0;
  logic [43:0] scan_out;

  always #(CORE_HALF_NS * 1ns) clk_core = ~clk_core;

  initial begin
    #(3.1ns);
    forever #(BF_HALF_NS * 1ns) clk_bf = ~clk_bf;
  end

  doppler_gapfill dut (
    .clk_core      (clk_core),
    .clk_bf        (clk_bf),
    .rst_core_n    (rst_core_n),
    .rst_bf_n      (rst_bf_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  bind gate_partition partition_probe probe (.*);

  // BOOKKEEPING
  // Every checked signal keeps its number of samples and the time it was
  // first seen unknown. Sampling starts at the first core edge in reset.
  bit checking = 1'b0;
  int samples[string];
  int unknown_samples[string];
  realtime first_unknown[string];
  int failures = 0;
  int passes = 0;

  function automatic void note(string name, logic unknown);
    if (!checking) begin
      return;
    end
    if (!samples.exists(name)) begin
      samples[name] = 0;
      unknown_samples[name] = 0;
    end
    samples[name]++;
    if (unknown) begin
      if (unknown_samples[name] == 0) begin
        first_unknown[name] = $realtime;
      end
      unknown_samples[name]++;
    end
  endfunction

  function automatic void item(bit passed, string text);
    $display("%s %s", passed ? "PASS" : "FAIL", text);
    if (passed) begin
      passes++;
    end else begin
      failures++;
    end
  endfunction

  // TOP CONTROL OUTPUTS
  always @(negedge clk_bf) begin
    note("s_axis_tready", $isunknown(s_axis_tready));
  end

  always @(negedge clk_core) begin
    note("m_axis_tvalid", $isunknown(m_axis_tvalid));
    note("m_axis_tlast", $isunknown(m_axis_tlast));
    if (m_axis_tvalid === 1'b1) begin
      note("m_axis_tdata while valid", $isunknown(m_axis_tdata));
    end
  end

  // MEMORIES
  // A few words of every macro model must be unknown before anything is
  // written, or the run would prove nothing about the zero-fill.
  function automatic bit memories_unknown();
    bit unknown = 1'b1;
    for (int address = 0; address < 64; address += 21) begin
      unknown &= $isunknown(dut.u_partition_0.u_hist_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      unknown &= $isunknown(dut.u_partition_1.u_hist_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      unknown &= $isunknown(dut.u_partition_2.u_coef.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      unknown &= $isunknown(dut.u_partition_3.u_err.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address]);
      unknown &= $isunknown(dut.u_fft.u_buffer_0.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
      unknown &= $isunknown(dut.u_fft.u_buffer_1.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address]);
    end
    return unknown;
  endfunction

  // SEQUENCE
  int bins_sent = 0;
  bit taken = 1'b0;

  always @(posedge clk_core) begin
    if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
      bins_sent++;
    end
  end

  // The stream payload is unknown while it is not valid, as a source may leave it.
  initial begin
    s_axis_tdata = 'x;
    s_axis_tuser = 'x;
    s_axis_tlast = 1'bx;

    #(1ns);
    item(memories_unknown(), "memories start unknown in every macro model");

    @(posedge clk_core);
    checking = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk_core);
    #(1.3ns) rst_bf_n = 1'b1;
    #(2.9ns) rst_core_n = 1'b1;

    repeat (IDLE_CYCLES) @(posedge clk_core);
    item(dut.init_done === 4'hf, $sformatf("zero-fill finished in every partition, init_done %b", dut.init_done));

    // One line start, held until it is taken.
    @(posedge clk_bf);
    #(1ns);
    s_axis_tvalid = 1'b1;
    s_axis_tuser = {TYPE_LINE, 7'd0};
    s_axis_tdata = '0;
    s_axis_tlast = 1'b1;
    for (int cycle = 0; cycle < SPECTRUM_WAIT_CYCLES && !taken; cycle++) begin
      @(posedge clk_bf);
      taken = s_axis_tready === 1'b1;
    end
    #(1ns);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tuser = 'x;
    s_axis_tlast = 1'bx;
    item(taken, "line start taken by the input stream");

    for (int cycle = 0; cycle < SPECTRUM_WAIT_CYCLES && bins_sent < BINS_PER_GATE; cycle++) begin
      @(posedge clk_core);
    end
    item(bins_sent >= BINS_PER_GATE, $sformatf("%0d bins of the first gate sent", bins_sent));

    // VERDICT
    foreach (samples[name]) begin
      if (unknown_samples[name] == 0) begin
        item(1'b1, $sformatf("%s known in all %0d samples", name, samples[name]));
      end else begin
        item(1'b0, $sformatf("%s unknown in %0d of %0d samples, first at %0.1f ns", name,
                             unknown_samples[name], samples[name], first_unknown[name] / 1ns));
      end
    end
    $display("xprop: %0d passed, %0d failed", passes, failures);
    if (failures != 0) begin
      $error("unknown control values after reset");
    end
    $finish;
  end

endmodule

module partition_probe (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        test_mode,
  input logic        cmd_valid,
  input logic        cmd_gap,
  input logic [4:0]  cmd_gate,
  input logic [31:0] cmd_data,
  input logic        init_done,
  input logic        refill_busy,
  input logic [5:0]  refill_count,
  input logic        win_req_valid,
  input logic        win_req_ready,
  input logic        win_req_first,
  input logic        win_req_last,
  input logic [4:0]  win_req_gate,
  input logic [4:0]  win_req_word,
  input logic        win_rsp_valid,
  input logic [63:0] win_rsp_data,
  input logic [5:0]  win_rsp_ptr
);

  string instance_name;

  initial begin
    instance_name = $sformatf("%m");
    instance_name = instance_name.substr(0, instance_name.len() - 7);
  end

  // PARTITION PORTS
  // Control ports in both directions are checked in every cycle, and the
  // fields that a valid qualifies only while it is high.
  always @(negedge clk) begin
    xprop_tb.note({instance_name, ".rst_n"}, $isunknown(rst_n));
    xprop_tb.note({instance_name, ".scan_en"}, $isunknown(scan_en));
    xprop_tb.note({instance_name, ".test_mode"}, $isunknown(test_mode));
    xprop_tb.note({instance_name, ".cmd_valid"}, $isunknown(cmd_valid));
    xprop_tb.note({instance_name, ".init_done"}, $isunknown(init_done));
    xprop_tb.note({instance_name, ".refill_busy"}, $isunknown(refill_busy));
    xprop_tb.note({instance_name, ".refill_count"}, $isunknown(refill_count));
    xprop_tb.note({instance_name, ".win_req_valid"}, $isunknown(win_req_valid));
    xprop_tb.note({instance_name, ".win_req_ready"}, $isunknown(win_req_ready));
    xprop_tb.note({instance_name, ".win_rsp_valid"}, $isunknown(win_rsp_valid));
    if (cmd_valid === 1'b1) begin
      xprop_tb.note({instance_name, ".cmd fields while valid"}, $isunknown({cmd_gap, cmd_gate, cmd_data}));
    end
    if (win_req_valid === 1'b1) begin
      xprop_tb.note({instance_name, ".win_req fields while valid"},
                    $isunknown({win_req_first, win_req_last, win_req_gate, win_req_word}));
    end
    if (win_rsp_valid === 1'b1) begin
      xprop_tb.note({instance_name, ".win_rsp fields while valid"}, $isunknown({win_rsp_data, win_rsp_ptr}));
    end
  end

endmodule
