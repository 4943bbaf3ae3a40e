// One partition of 32 range gates with its history, coefficient and error memories.
module gate_partition #(
  parameter int MAC_LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  // COMMANDS
  input  logic        cmd_valid,
  input  logic        cmd_gap,
  input  logic [4:0]  cmd_gate,
  input  logic [31:0] cmd_data,

  // STATUS
  output logic        init_done,
  output logic        refill_busy,
  output logic [5:0]  refill_count,

  // WINDOW READS
  input  logic        win_req_valid,
  output logic        win_req_ready,
  input  logic        win_req_first,
  input  logic        win_req_last,
  input  logic [4:0]  win_req_gate,
  input  logic [4:0]  win_req_word,
  output logic        win_rsp_valid,
  output logic [63:0] win_rsp_data,
  output logic [5:0]  win_rsp_ptr
);

  // Chains are stitched in the layout.
  assign scan_out = '0;

  // INPUT REGISTERS
  logic        cmd_valid_q;
  logic        cmd_gap_q;
  logic [4:0]  cmd_gate_q;
  logic [31:0] cmd_data_q;
  logic        win_req_valid_q;
  logic        win_req_first_q;
  logic        win_req_last_q;
  logic [4:0]  win_req_gate_q;
  logic [4:0]  win_req_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid_q     <= 1'b0;
      cmd_gap_q       <= 1'b0;
      cmd_gate_q      <= '0;
      win_req_valid_q <= 1'b0;
      win_req_first_q <= 1'b0;
      win_req_last_q  <= 1'b0;
      win_req_gate_q  <= '0;
      win_req_word_q  <= '0;
    end else begin
      cmd_valid_q     <= cmd_valid;
      cmd_gap_q       <= cmd_gap;
      cmd_gate_q      <= cmd_gate;
      win_req_valid_q <= win_req_valid;
      win_req_first_q <= win_req_first;
      win_req_last_q  <= win_req_last;
      win_req_gate_q  <= win_req_gate;
      win_req_word_q  <= win_req_word;
    end
  end

  always_ff @(posedge clk) begin
    cmd_data_q <= cmd_data;
  end

  // UNIT CONNECTIONS
  logic              sample_valid;
  logic              gap_valid;
  logic [4:0]        job_gate;
  logic [5:0]        job_fill;
  logic              launch;
  logic              commit;
  logic              commit_blocked;
  logic              commit_done;
  logic              estimator_busy;
  logic              estimator_staged;
  logic              sample_beat_valid;
  logic [31:0]       sample_beat_data;
  logic              sample_beat_ready;
  logic              prediction_valid;
  logic [31:0]       prediction_data;
  logic              prediction_last;
  logic              prediction_ready;
  logic [1:0]        history_enable;
  logic [1:0]        history_write;
  logic [1:0][8:0]   history_addr;
  logic [1:0][63:0]  history_wdata;
  logic [1:0][63:0]  history_wmask;
  logic [1:0][63:0]  history_rdata;
  logic              coef_enable;
  logic              coef_write;
  logic [7:0]        coef_addr;
  logic [31:0]       coef_wdata;
  logic [31:0]       coef_wmask;
  logic [31:0]       coef_rdata;
  logic              err_a_enable;
  logic              err_a_write;
  logic [7:0]        err_a_addr;
  logic [31:0]       err_a_wdata;
  logic [31:0]       err_a_wmask;
  logic [31:0]       err_a_rdata;
  logic              err_b_enable;
  logic              err_b_write;
  logic [7:0]        err_b_addr;
  logic [31:0]       err_b_wdata;
  logic [31:0]       err_b_wmask;
  logic [31:0]       err_b_rdata;

  assign sample_valid = cmd_valid_q & ~cmd_gap_q;
  assign gap_valid    = cmd_valid_q & cmd_gap_q;

  // HISTORY WRITER
  history_writer u_history_writer (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .init_done              (init_done),
    .sample_valid           (sample_valid),
    .sample_gate            (cmd_gate_q),
    .sample_data            (cmd_data_q),
    .window_valid           (win_req_valid_q),
    .window_first           (win_req_first_q),
    .window_last            (win_req_last_q),
    .window_gate            (win_req_gate_q),
    .window_word            (win_req_word_q),
    .window_ready           (win_req_ready),
    .response_valid         (win_rsp_valid),
    .response_data          (win_rsp_data),
    .response_pointer       (win_rsp_ptr),
    .job_gate               (job_gate),
    .stream_start           (launch),
    .commit_start           (commit),
    .commit_blocked         (commit_blocked),
    .commit_done            (commit_done),
    .estimator_sample_valid (sample_beat_valid),
    .estimator_sample_data  (sample_beat_data),
    .estimator_sample_ready (sample_beat_ready),
    .prediction_valid       (prediction_valid),
    .prediction_data        (prediction_data),
    .prediction_last        (prediction_last),
    .prediction_ready       (prediction_ready),
    .memory_enable          (history_enable),
    .memory_write           (history_write),
    .memory_addr            (history_addr),
    .memory_wdata           (history_wdata),
    .memory_wmask           (history_wmask),
    .memory_rdata           (history_rdata)
  );

  // SEQUENCER
  partition_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (rst_n),
    .init_done        (init_done),
    .gap_valid        (gap_valid),
    .gap_fill         (cmd_data_q[5:0]),
    .refill_busy      (refill_busy),
    .refill_count     (refill_count),
    .job_gate         (job_gate),
    .job_fill         (job_fill),
    .launch           (launch),
    .commit           (commit),
    .estimator_busy   (estimator_busy),
    .estimator_staged (estimator_staged),
    .commit_blocked   (commit_blocked),
    .commit_done      (commit_done)
  );

  // ESTIMATOR
  burg_estimator #(
    .MAC_LANES (MAC_LANES)
  ) u_estimator (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (launch),
    .gate         (job_gate),
    .fill         (job_fill),
    .busy         (estimator_busy),
    .sample_valid (sample_beat_valid),
    .sample_data  (sample_beat_data),
    .sample_ready (sample_beat_ready),
    .staged       (estimator_staged),
    .commit       (commit),
    .pred_valid   (prediction_valid),
    .pred_data    (prediction_data),
    .pred_last    (prediction_last),
    .pred_ready   (prediction_ready),
    .coef_enable  (coef_enable),
    .coef_write   (coef_write),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_wmask   (coef_wmask),
    .coef_rdata   (coef_rdata),
    .err_a_enable (err_a_enable),
    .err_a_write  (err_a_write),
    .err_a_addr   (err_a_addr),
    .err_a_wdata  (err_a_wdata),
    .err_a_wmask  (err_a_wmask),
    .err_a_rdata  (err_a_rdata),
    .err_b_enable (err_b_enable),
    .err_b_write  (err_b_write),
    .err_b_addr   (err_b_addr),
    .err_b_wdata  (err_b_wdata),
    .err_b_wmask  (err_b_wmask),
    .err_b_rdata  (err_b_rdata)
  );

  // MEMORIES
  sram_512x64 u_hist_0 (
    .clk    (clk),
    .enable (history_enable[0]),
    .write  (history_write[0]),
    .addr   (history_addr[0]),
    .wdata  (history_wdata[0]),
    .wmask  (history_wmask[0]),
    .rdata  (history_rdata[0])
  );

  sram_512x64 u_hist_1 (
    .clk    (clk),
    .enable (history_enable[1]),
    .write  (history_write[1]),
    .addr   (history_addr[1]),
    .wdata  (history_wdata[1]),
    .wmask  (history_wmask[1]),
    .rdata  (history_rdata[1])
  );

  sram_256x32 u_coef (
    .clk    (clk),
    .enable (coef_enable),
    .write  (coef_write),
    .addr   (coef_addr),
    .wdata  (coef_wdata),
    .wmask  (coef_wmask),
    .rdata  (coef_rdata)
  );

  sram_2p_256x32 u_err (
    .clk      (clk),
    .a_enable (err_a_enable),
    .a_write  (err_a_write),
    .a_addr   (err_a_addr),
    .a_wdata  (err_a_wdata),
    .a_wmask  (err_a_wmask),
    .a_rdata  (err_a_rdata),
    .b_enable (err_b_enable),
    .b_write  (err_b_write),
    .b_addr   (err_b_addr),
    .b_wdata  (err_b_wdata),
    .b_wmask  (err_b_wmask),
    .b_rdata  (err_b_rdata)
  );

endmodule
