// Packet decoder, configuration registers and the commands to the partitions.
module config_decoder (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 fifo_rst_n,
  input  logic                 bf_rst_n,

  input  logic [31:0][41:0]    fifo_words,
  input  logic [5:0]           write_gray,
  output logic [5:0]           read_gray,
  output logic                 flush_request,
  input  logic                 flush_ack,
  input  logic                 flush_due,

  input  logic [3:0]           init_done,
  input  logic [3:0]           refill_busy,
  input  logic [3:0][5:0]      refill_count,
  output logic [3:0]           cmd_valid,
  output logic                 cmd_gap,
  output logic [4:0]           cmd_gate,
  output logic [31:0]          cmd_data,

  output logic                 line_start,
  input  logic                 line_done,
  output logic                 window_en,       // held for the line
  output logic [15:0]          log_offset       // held for the line
);

  localparam logic [2:0] TYPE_SAMPLE = 3'd0;
  localparam logic [2:0] TYPE_GAP    = 3'd1;
  localparam logic [2:0] TYPE_CONFIG = 3'd2;
  localparam logic [2:0] TYPE_LINE   = 3'd3;

  localparam logic [6:0] ADDRESS_CONTROL    = 7'h00;
  localparam logic [6:0] ADDRESS_LOG_OFFSET = 7'h01;
  localparam logic [6:0] ADDRESS_FILL_LIMIT = 7'h02;

  // Cycles after a gap start in which every gate counts as pending, to cover the time until
  // refill_busy comes back from the partitions.
  localparam logic [3:0] GAP_GUARD = 4'd8;

  logic          head_valid;
  logic [41:0]   head_data;
  logic          take;
  logic          hold;
  logic [2:0]    packet_type;
  logic [6:0]    packet_gate;
  logic [31:0]   packet_value;
  logic [1:0]    partition;
  logic [4:0]    local_gate;
  logic          gate_pending;
  logic          refill_active;
  logic [5:0]    limit;
  logic [5:0]    fill;
  logic          line_packet;
  logic          line_running;
  logic          start_now;

  logic [3:0]    init_done_q;
  logic [3:0]    refill_busy_q;
  logic [5:0]    refill_count_q [4];
  logic [3:0]    guard;
  logic          control_window_en;
  logic [15:0]   control_log_offset;
  logic [5:0]    fill_limit;
  logic          line_active;
  logic          line_pending;

  // FIFO READ SIDE
  fifo_read_side u_fifo_read_side (
    .clk              (clk),
    .fifo_rst_n       (fifo_rst_n),
    .core_rst_n       (rst_n),
    .bf_rst_n         (bf_rst_n),
    .partitions_ready (&init_done_q),
    .fifo_words       (fifo_words),
    .write_gray       (write_gray),
    .read_gray        (read_gray),
    .flush_request    (flush_request),
    .flush_ack        (flush_ack),
    .flush_due        (flush_due),
    .head_valid       (head_valid),
    .head_data        (head_data),
    .head_taken       (take)
  );

  // PARTITION STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done_q   <= '0;
      refill_busy_q <= '0;
      for (int index = 0; index < 4; index++) begin
        refill_count_q[index] <= '0;
      end
    end else begin
      init_done_q   <= init_done;
      refill_busy_q <= refill_busy;
      for (int index = 0; index < 4; index++) begin
        refill_count_q[index] <= refill_count[index];
      end
    end
  end

  // DECODE
  assign packet_type  = head_data[41:39];
  assign packet_gate  = head_data[38:32];
  assign packet_value = head_data[31:0];
  assign partition    = packet_gate[6:5];
  assign local_gate   = packet_gate[4:0];

  assign gate_pending  = refill_busy_q[partition] & ({1'b0, local_gate} >= refill_count_q[partition]);
  assign refill_active = (|refill_busy_q) | (guard != 4'd0);

  always_comb begin
    case (packet_type)
      TYPE_SAMPLE: hold = (guard != 4'd0) | gate_pending;
      TYPE_GAP:    hold = refill_active;
      default:     hold = 1'b0;
    endcase
  end

  assign take = head_valid & ~hold;

  // F = min(L, FILL_LIMIT, 32)
  assign limit = (fill_limit > 6'd32) ? 6'd32 : fill_limit;
  assign fill  = (packet_value[7:0] < {2'b00, limit}) ? packet_value[5:0] : limit;

  // COMMANDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_valid <= '0;
      cmd_gap   <= 1'b0;
      cmd_gate  <= '0;
      guard     <= '0;
    end else begin
      cmd_valid <= '0;
      if (take) begin
        cmd_gap  <= (packet_type == TYPE_GAP);
        cmd_gate <= local_gate;
      end
      if (guard != 4'd0) begin
        guard <= guard - 4'd1;
      end
      if (take && packet_type == TYPE_SAMPLE) begin
        cmd_valid[partition] <= 1'b1;
      end
      if (take && packet_type == TYPE_GAP && fill != 6'd0) begin
        cmd_valid <= 4'hf;
        guard     <= GAP_GUARD;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (packet_type == TYPE_GAP) begin
      cmd_data <= {26'd0, fill};
    end else begin
      cmd_data <= packet_value;
    end
  end

  // REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_window_en  <= 1'b1;
      control_log_offset <= '0;
      fill_limit         <= 6'd32;
    end else if (take && packet_type == TYPE_CONFIG) begin
      case (packet_gate)
        ADDRESS_CONTROL:    control_window_en  <= packet_value[0];
        ADDRESS_LOG_OFFSET: control_log_offset <= packet_value[15:0];
        ADDRESS_FILL_LIMIT: fill_limit         <= packet_value[5:0];
        default:            ;
      endcase
    end
  end

  // LINE STARTS
  // One start is kept while a line runs, and further ones merge with it.
  assign line_packet  = take & (packet_type == TYPE_LINE);
  assign line_running = line_active & ~line_done;
  assign start_now    = ~line_running & (line_pending | line_packet);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_active  <= 1'b0;
      line_pending <= 1'b0;
      line_start   <= 1'b0;
      window_en    <= 1'b1;
      log_offset   <= '0;
    end else begin
      line_start <= start_now;
      if (start_now) begin
        line_active  <= 1'b1;
        line_pending <= line_pending & line_packet;
        window_en    <= control_window_en;
        log_offset   <= control_log_offset;
      end else begin
        line_active  <= line_running;
        line_pending <= line_pending | line_packet;
      end
    end
  end

endmodule
