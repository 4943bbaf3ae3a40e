// Beamformer stream port and the write side of the input FIFO.
module stream_input (
  input  logic              clk,
  input  logic              rst_n,          // beamformer reset, synchronized
  input  logic              fifo_rst_n,     // both resets at once, synchronized
  input  logic              scan_en,
  input  logic              core_rst_n,     // core reset, seen through a synchronizer here

  input  logic [31:0]       s_axis_tdata,
  input  logic [9:0]        s_axis_tuser,
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,

  output logic [31:0][41:0] fifo_words,
  output logic [5:0]        write_gray,
  input  logic [5:0]        read_gray,
  input  logic              flush_request,
  output logic              flush_ack,
  output logic              flush_due       // a reset was seen here and no flush has followed it yet
);

  typedef enum logic [1:0] {
    OPEN    = 2'd0,
    BLOCKED = 2'd1,
    ACKED   = 2'd2
  } flush_state_t;

  flush_state_t state;
  logic         request_seen;
  logic         core_running;
  logic         own_running;
  logic [5:0]   read_gray_seen;
  logic [5:0]   read_count;
  logic [5:0]   write_count;
  logic [5:0]   write_next;
  logic [5:0]   used;
  logic         reset_seen;
  logic         room;
  logic         beat_valid;
  logic [41:0]  beat_data;
  logic         write_enable;

  // SYNCHRONIZERS
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_request_sync (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (flush_request),
    .q     (request_seen)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_reset_seen (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  // Own reset as a level in the FIFO's reset domain, which this reset alone does not clear
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_own_reset_seen (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (rst_n),
    .q     (own_running)
  );

  sync_2ff #(.WIDTH(6), .RESET_VALUE(1'b0)) u_read_pointer_sync (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (read_gray),
    .q     (read_gray_seen)
  );

  // FLUSH HANDSHAKE
  // The write pointer only ever counts up, so the core sees it change one bit at a time even
  // across a reset of this domain. The read side empties the FIFO by moving its own pointer.
  // After a reset of either domain this side stays blocked until it has acknowledged a flush
  // request that it saw after the reset, so no beat accepted after a reset is flushed.
  assign reset_seen = ~core_running | ~own_running;

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      state     <= ACKED;
      flush_ack <= 1'b1;
      flush_due <= 1'b1;
    end else begin
      if (reset_seen) begin
        flush_due <= 1'b1;
      end else if (state == ACKED && request_seen) begin
        flush_due <= 1'b0;
      end

      // The acknowledge falls only after flush_due has risen, so the read side sees the
      // request for another flush no later than the end of this one.
      case (state)
        OPEN: begin
          if (request_seen || reset_seen) begin
            state <= BLOCKED;
          end
        end
        BLOCKED: begin
          if (request_seen) begin
            state     <= ACKED;
            flush_ack <= 1'b1;
          end
        end
        default: begin
          if (!request_seen && flush_due) begin
            state     <= BLOCKED;
            flush_ack <= 1'b0;
          end else if (!request_seen && !reset_seen) begin
            state     <= OPEN;
            flush_ack <= 1'b0;
          end
        end
      endcase
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    beat_data <= {s_axis_tuser, s_axis_tdata};
  end

  // The ready register is cleared at once by this domain's reset. The beat flag that samples it
  // is not, so a reset edge near the clock can only upset this one flop, which settles before the
  // write pointer uses it.
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid & s_axis_tready;
    end
  end

  // READ POINTER IN BINARY
  always_comb begin
    read_count = read_gray_seen;
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      read_count[bit_index] = read_count[bit_index+1] ^ read_gray_seen[bit_index];
    end
  end

  // Room for the beat in the port register, a beat moving now and one more
  assign used = write_count - read_count;
  assign room = ({1'b0, used} + beat_valid + (s_axis_tvalid & s_axis_tready)) < 7'd32;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_axis_tready <= 1'b0;
    end else begin
      s_axis_tready <= (state == OPEN) & ~request_seen & ~reset_seen & room;
    end
  end

  // WRITE POINTER
  assign write_enable = beat_valid;
  assign write_next   = write_count + 6'd1;

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (write_enable) begin
      write_count <= write_next;
      write_gray  <= write_next ^ (write_next >> 1);
    end
  end

  // STORAGE
  for (genvar word = 0; word < 32; word++) begin : g_word
    logic word_clock;

    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (write_enable & (write_count[4:0] == word)),
      .scan_en (scan_en),
      .gclk    (word_clock)
    );

    always_ff @(posedge word_clock) begin
      fifo_words[word] <= beat_data;
    end
  end

endmodule
