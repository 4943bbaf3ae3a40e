// Multigate spectral Doppler gap-fill processor, top level.
module doppler_gapfill (
  input  logic        clk_core,
  input  logic        clk_bf,
  input  logic        rst_core_n,
  input  logic        rst_bf_n,

  input  logic [31:0] s_axis_tdata,
  input  logic [9:0]  s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [43:0] scan_in,
  output logic [43:0] scan_out
);

  logic                 core_rst_n;
  logic                 bf_rst_n;
  logic                 both_resets_n;
  logic                 fifo_core_rst_n;
  logic                 fifo_bf_rst_n;

  logic [31:0][41:0]    fifo_words;
  logic [5:0]           write_gray;
  logic [5:0]           read_gray;
  logic                 flush_request;
  logic                 flush_ack;
  logic                 flush_due;

  logic [3:0]           cmd_valid;
  logic                 cmd_gap;
  logic [4:0]           cmd_gate;
  logic [31:0]          cmd_data;
  logic [3:0]           init_done;
  logic [3:0]           refill_busy;
  logic [3:0][5:0]      refill_count;
  logic [3:0]           win_req_valid;
  logic [3:0]           win_req_ready;
  logic                 win_req_first;
  logic                 win_req_last;
  logic [4:0]           win_req_gate;
  logic [4:0]           win_req_word;
  logic [3:0]           win_rsp_valid;
  logic [3:0][63:0]     win_rsp_data;
  logic [3:0][5:0]      win_rsp_ptr;

  logic                 line_start;
  logic                 line_done;
  logic                 window_en;
  logic [15:0]          log_offset;
  logic                 fetch_next;
  logic                 group_done;
  logic                 group_valid;
  logic [3:0][63:0]     group_words;
  logic                 group_odd;
  logic                 bin_valid;
  logic [23:0]          bin_i;
  logic [23:0]          bin_q;
  logic                 bin_last;
  logic                 bin_taken;
  logic                 power_valid;
  logic [15:0]          power_value;
  logic                 power_last;

  // RESETS
  reset_sync u_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  reset_sync u_bf_reset_sync (
    .clk       (clk_bf),
    .rst_in_n  (rst_bf_n),
    .test_mode (test_mode),
    .rst_out_n (bf_rst_n)
  );

  // The FIFO control registers are cleared asynchronously only when both domains are in reset.
  // A reset of one domain alone reaches them through the flush handshake instead.
  assign both_resets_n = rst_core_n | rst_bf_n;

  reset_sync u_fifo_core_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (both_resets_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_core_rst_n)
  );

  reset_sync u_fifo_bf_reset_sync (
    .clk       (clk_bf),
    .rst_in_n  (both_resets_n),
    .test_mode (test_mode),
    .rst_out_n (fifo_bf_rst_n)
  );

  // INPUT STREAM
  stream_input u_stream_input (
    .clk           (clk_bf),
    .rst_n         (bf_rst_n),
    .fifo_rst_n    (fifo_bf_rst_n),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .fifo_words    (fifo_words),
    .write_gray    (write_gray),
    .read_gray     (read_gray),
    .flush_request (flush_request),
    .flush_ack     (flush_ack),
    .flush_due     (flush_due)
  );

  config_decoder u_config_decoder (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .fifo_rst_n    (fifo_core_rst_n),
    .bf_rst_n      (bf_rst_n),
    .fifo_words    (fifo_words),
    .write_gray    (write_gray),
    .read_gray     (read_gray),
    .flush_request (flush_request),
    .flush_ack     (flush_ack),
    .flush_due     (flush_due),
    .init_done     (init_done),
    .refill_busy   (refill_busy),
    .refill_count  (refill_count),
    .cmd_valid     (cmd_valid),
    .cmd_gap       (cmd_gap),
    .cmd_gate      (cmd_gate),
    .cmd_data      (cmd_data),
    .line_start    (line_start),
    .line_done     (line_done),
    .window_en     (window_en),
    .log_offset    (log_offset)
  );

  // PARTITIONS
  // Chains 0 to 11 belong to the top and are stitched after synthesis.
  assign scan_out[11:0] = '0;

  gate_partition u_partition_0 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[19:12]),
    .scan_out      (scan_out[19:12]),
    .cmd_valid     (cmd_valid[0]),
    .cmd_gap       (cmd_gap),
    .cmd_gate      (cmd_gate),
    .cmd_data      (cmd_data),
    .init_done     (init_done[0]),
    .refill_busy   (refill_busy[0]),
    .refill_count  (refill_count[0]),
    .win_req_valid (win_req_valid[0]),
    .win_req_ready (win_req_ready[0]),
    .win_req_first (win_req_first),
    .win_req_last  (win_req_last),
    .win_req_gate  (win_req_gate),
    .win_req_word  (win_req_word),
    .win_rsp_valid (win_rsp_valid[0]),
    .win_rsp_data  (win_rsp_data[0]),
    .win_rsp_ptr   (win_rsp_ptr[0])
  );

  gate_partition u_partition_1 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[27:20]),
    .scan_out      (scan_out[27:20]),
    .cmd_valid     (cmd_valid[1]),
    .cmd_gap       (cmd_gap),
    .cmd_gate      (cmd_gate),
    .cmd_data      (cmd_data),
    .init_done     (init_done[1]),
    .refill_busy   (refill_busy[1]),
    .refill_count  (refill_count[1]),
    .win_req_valid (win_req_valid[1]),
    .win_req_ready (win_req_ready[1]),
    .win_req_first (win_req_first),
    .win_req_last  (win_req_last),
    .win_req_gate  (win_req_gate),
    .win_req_word  (win_req_word),
    .win_rsp_valid (win_rsp_valid[1]),
    .win_rsp_data  (win_rsp_data[1]),
    .win_rsp_ptr   (win_rsp_ptr[1])
  );

  gate_partition u_partition_2 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[35:28]),
    .scan_out      (scan_out[35:28]),
    .cmd_valid     (cmd_valid[2]),
    .cmd_gap       (cmd_gap),
    .cmd_gate      (cmd_gate),
    .cmd_data      (cmd_data),
    .init_done     (init_done[2]),
    .refill_busy   (refill_busy[2]),
    .refill_count  (refill_count[2]),
    .win_req_valid (win_req_valid[2]),
    .win_req_ready (win_req_ready[2]),
    .win_req_first (win_req_first),
    .win_req_last  (win_req_last),
    .win_req_gate  (win_req_gate),
    .win_req_word  (win_req_word),
    .win_rsp_valid (win_rsp_valid[2]),
    .win_rsp_data  (win_rsp_data[2]),
    .win_rsp_ptr   (win_rsp_ptr[2])
  );

  gate_partition u_partition_3 (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[43:36]),
    .scan_out      (scan_out[43:36]),
    .cmd_valid     (cmd_valid[3]),
    .cmd_gap       (cmd_gap),
    .cmd_gate      (cmd_gate),
    .cmd_data      (cmd_data),
    .init_done     (init_done[3]),
    .refill_busy   (refill_busy[3]),
    .refill_count  (refill_count[3]),
    .win_req_valid (win_req_valid[3]),
    .win_req_ready (win_req_ready[3]),
    .win_req_first (win_req_first),
    .win_req_last  (win_req_last),
    .win_req_gate  (win_req_gate),
    .win_req_word  (win_req_word),
    .win_rsp_valid (win_rsp_valid[3]),
    .win_rsp_data  (win_rsp_data[3]),
    .win_rsp_ptr   (win_rsp_ptr[3])
  );

  // SPECTRUM
  history_arbiter u_history_arbiter (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .line_start    (line_start),
    .fetch_next    (fetch_next),
    .group_done    (group_done),
    .group_valid   (group_valid),
    .group_words   (group_words),
    .group_odd     (group_odd),
    .win_req_valid (win_req_valid),
    .win_req_ready (win_req_ready),
    .win_req_first (win_req_first),
    .win_req_last  (win_req_last),
    .win_req_gate  (win_req_gate),
    .win_req_word  (win_req_word),
    .win_rsp_valid (win_rsp_valid),
    .win_rsp_data  (win_rsp_data),
    .win_rsp_ptr   (win_rsp_ptr)
  );

  fft64 u_fft (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .window_en   (window_en),
    .group_valid (group_valid),
    .group_words (group_words),
    .group_odd   (group_odd),
    .group_done  (group_done),
    .fetch_next  (fetch_next),
    .bin_valid   (bin_valid),
    .bin_i       (bin_i),
    .bin_q       (bin_q),
    .bin_last    (bin_last),
    .bin_taken   (bin_taken)
  );

  log_power u_log_power (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .in_valid   (bin_valid),
    .in_i       (bin_i),
    .in_q       (bin_q),
    .in_last    (bin_last),
    .log_offset (log_offset),
    .out_valid  (power_valid),
    .out_value  (power_value),
    .out_last   (power_last)
  );

  spectrum_output u_spectrum_output (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .in_valid      (power_valid),
    .in_value      (power_value),
    .in_last       (power_last),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .bin_taken     (bin_taken),
    .line_done     (line_done)
  );

endmodule
