// Read side of the input FIFO, with the flush handshake that both resets start.
module fifo_read_side (
  input  logic              clk,
  input  logic              fifo_rst_n,        // both resets at once, synchronized
  input  logic              core_rst_n,        // core reset, synchronized
  input  logic              bf_rst_n,          // beamformer reset, from its own domain
  input  logic              partitions_ready,  // every partition has finished its zero-fill

  input  logic [31:0][41:0] fifo_words,
  input  logic [5:0]        write_gray,
  output logic [5:0]        read_gray,
  output logic              flush_request,
  input  logic              flush_ack,
  input  logic              flush_due,         // the write side has seen a reset

  output logic              head_valid,
  output logic [41:0]       head_data,
  input  logic              head_taken
);

  typedef enum logic [1:0] {
    OPEN    = 2'd0,
    BLOCK   = 2'd1,
    CLEAR   = 2'd2,
    RELEASE = 2'd3
  } flush_state_t;

  flush_state_t state;
  logic         ack_seen;
  logic         core_running;
  logic         bf_running;
  logic         due_seen;
  logic         ready_seen;
  logic [5:0]   write_gray_seen;
  logic         block;
  logic [1:0]   clear_cycles;
  logic         clear;
  logic [5:0]   read_count;
  logic [5:0]   read_next;
  logic [5:0]   write_count_seen;
  logic         empty;
  logic         load;
  logic [1:0]   held;              // packets in the two head registers
  logic         load_slot;
  logic         head_slot;
  logic [41:0]  head_entry [2];

  // SYNCHRONIZERS
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_ack_sync (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (flush_ack),
    .q     (ack_seen)
  );

  // The beamformer reset closes the read side quickly. The write side's own flag then keeps the
  // flush going until that side has seen the reset end.
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_bf_reset_seen (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (bf_rst_n),
    .q     (bf_running)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_due_sync (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (flush_due),
    .q     (due_seen)
  );

  // The core reset and the partition status are in another reset domain, so they enter here
  // through synchronizers like the signals from the other clock.
  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_core_reset_seen (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (core_rst_n),
    .q     (core_running)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ready_sync (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (partitions_ready),
    .q     (ready_seen)
  );

  sync_2ff #(.WIDTH(6), .RESET_VALUE(1'b0)) u_write_pointer_sync (
    .clk   (clk),
    .rst_n (fifo_rst_n),
    .d     (write_gray),
    .q     (write_gray_seen)
  );

  // FLUSH HANDSHAKE
  assign block = ~core_running | ~bf_running | due_seen;
  assign clear = (state == CLEAR);

  // The FIFO is emptied by moving the read pointer onto the write pointer, which stands still
  // once the write side has acknowledged. The clear lasts four cycles so that the write side
  // sees the new read pointer through its synchronizer before it opens. A reset during the
  // release leaves flush_due high on the write side, which starts the next flush.
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      state         <= CLEAR;
      flush_request <= 1'b1;
      clear_cycles  <= '0;
    end else begin
      case (state)
        OPEN: begin
          if (block) begin
            state         <= BLOCK;
            flush_request <= 1'b1;
          end
        end
        BLOCK: begin
          clear_cycles <= '0;
          if (ack_seen) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          if (clear_cycles != 2'd3) begin
            clear_cycles <= clear_cycles + 2'd1;
          end else if (!block && ready_seen) begin
            state         <= RELEASE;
            flush_request <= 1'b0;
          end
        end
        default: begin
          if (!ack_seen) begin
            if (block) begin
              state         <= BLOCK;
              flush_request <= 1'b1;
            end else begin
              state <= OPEN;
            end
          end
        end
      endcase
    end
  end

  // READ POINTER
  always_comb begin
    write_count_seen = write_gray_seen;
    for (int bit_index = 4; bit_index >= 0; bit_index--) begin
      write_count_seen[bit_index] = write_count_seen[bit_index+1] ^ write_gray_seen[bit_index];
    end
  end

  assign read_next = read_count + 6'd1;
  assign empty     = (read_gray == write_gray_seen);

  // Loads depend on registered state only. The consumer is in the core reset domain, and its
  // taken flag reaches the pointer through the head registers, one flop later.
  assign load = (state == OPEN) & ~empty & (held != 2'd2);

  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      read_count <= '0;
      read_gray  <= '0;
    end else if (clear) begin
      read_count <= write_count_seen;
      read_gray  <= write_gray_seen;
    end else if (load) begin
      read_count <= read_next;
      read_gray  <= read_next ^ (read_next >> 1);
    end
  end

  // HEAD REGISTERS
  always_ff @(posedge clk or negedge fifo_rst_n) begin
    if (!fifo_rst_n) begin
      held      <= '0;
      load_slot <= 1'b0;
      head_slot <= 1'b0;
    end else if (clear) begin
      held      <= '0;
      load_slot <= 1'b0;
      head_slot <= 1'b0;
    end else begin
      held <= held + load - (head_valid & head_taken);
      if (load) begin
        load_slot <= ~load_slot;
      end
      if (head_valid & head_taken) begin
        head_slot <= ~head_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      head_entry[load_slot] <= fifo_words[read_count[4:0]];
    end
  end

  assign head_valid = (state == OPEN) & (held != 2'd0);
  assign head_data  = head_entry[head_slot];

endmodule
