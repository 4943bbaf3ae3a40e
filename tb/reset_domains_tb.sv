// Resets of one domain alone against the clears of the input FIFO's control registers.
module reset_domains_tb;

  localparam real CORE_HALF_NS = 4.255;
  localparam real BF_HALF_NS = 6.25;
  localparam int RESETS = 12;

  // PORTS
  logic        clk_core = 1'b0;
  logic        clk_bf = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_bf_n = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic [9:0]  s_axis_tuser = '0;
  logic        s_axis_tlast = 1'b0;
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

  // FIFO CLEARS
  // The FIFO's control registers on either side may be cleared only while both
  // reset pins are low (specification, Resets). A reset of one domain alone
  // reaches them through the flush handshake instead.
  int write_clears = 0;
  int read_clears = 0;
  int errors = 0;

  always @(negedge dut.u_stream_input.fifo_rst_n) begin
    write_clears++;
    if (rst_core_n !== 1'b0 || rst_bf_n !== 1'b0) begin
      errors++;
      $display("FAIL write side  FIFO control cleared at %0t with rst_core_n %b and rst_bf_n %b", $time, rst_core_n, rst_bf_n);
    end
  end

  always @(negedge dut.u_config_decoder.u_fifo_read_side.fifo_rst_n) begin
    read_clears++;
    if (rst_core_n !== 1'b0 || rst_bf_n !== 1'b0) begin
      errors++;
      $display("FAIL read side   FIFO control cleared at %0t with rst_core_n %b and rst_bf_n %b", $time, rst_core_n, rst_bf_n);
    end
  end

  // SEQUENCE
  // Power-up with both resets low, then each reset alone at random lengths
  // and phases, with the other domain running.
  int core_resets = 0;
  int bf_resets = 0;

  initial begin
    void'($urandom(7));
    #(100ns);
    rst_core_n = 1'b1;
    #(37ns);
    rst_bf_n = 1'b1;
    #(2us);
    for (int index = 0; index < RESETS; index++) begin
      #($urandom_range(1000, 9000) * 1ps);
      rst_core_n = 1'b0;
      #($urandom_range(3, 30) * 2 * CORE_HALF_NS * 1ns);
      rst_core_n = 1'b1;
      core_resets++;
      #($urandom_range(200, 2000) * 1ns);
      #($urandom_range(1000, 12000) * 1ps);
      rst_bf_n = 1'b0;
      #($urandom_range(2, 20) * 2 * BF_HALF_NS * 1ns);
      rst_bf_n = 1'b1;
      bf_resets++;
      #($urandom_range(200, 2000) * 1ns);
    end

    // Each side must have been cleared at power-up, or the probes saw nothing.
    if (write_clears == 0 || read_clears == 0) begin
      errors++;
      $display("FAIL probes      no clear seen at power-up (write side %0d, read side %0d)", write_clears, read_clears);
    end
    if (errors == 0) begin
      $display("PASS reset domains %0d core resets and %0d beamformer resets alone; the FIFO's control cleared %0d and %0d times, only with both resets low",
               core_resets, bf_resets, write_clears, read_clears);
      $finish;
    end
    $error("reset domains: %0d failures", errors);
    $finish;
  end

endmodule
