// Window reads from the four partitions, one gate at a time, in the order the FFT loads them.
module history_arbiter (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 line_start,
  input  logic                 fetch_next,     // the FFT can take the next gate soon
  input  logic                 group_done,     // the FFT has read the oldest group
  output logic                 group_valid,
  output logic [3:0][63:0]     group_words,
  output logic                 group_odd,      // window pointer of the group's gate is odd

  output logic [3:0]           win_req_valid,
  input  logic [3:0]           win_req_ready,
  output logic                 win_req_first,
  output logic                 win_req_last,
  output logic [4:0]           win_req_gate,
  output logic [4:0]           win_req_word,
  input  logic [3:0]           win_rsp_valid,
  input  logic [3:0][63:0]     win_rsp_data,
  input  logic [3:0][5:0]      win_rsp_ptr
);

  // Three groups of four words: the group being loaded, the next one and one in flight
  localparam int SLOTS = 12;

  typedef enum logic [1:0] {
    IDLE    = 2'd0,
    WAIT    = 2'd1,
    REQUEST = 2'd2
  } fetch_state_t;

  fetch_state_t  state;
  logic [6:0]    gate;
  logic [4:0]    index;             // request number within the window
  logic          armed;
  logic [3:0]    reserved;          // slots promised to requests
  logic [5:0]    outstanding;       // accepted requests without a response
  logic          accepted;
  logic          request_free;
  logic          present;
  logic          first_allowed;

  logic [3:0]    response_valid_q;
  logic [63:0]   response_data_q [4];
  logic [3:0]    response_odd_q;
  logic [1:0]    receive_partition;
  logic          response;
  logic [63:0]   response_data;
  logic [4:0]    response_index;
  logic          window_odd;
  logic          response_odd;

  logic [3:0]    write_slot;
  logic [1:0]    read_group;
  logic [3:0]    stored;
  logic [63:0]   slot_data [SLOTS];
  logic [3:0]    group_parity;     // entry 3 is never used

  // REQUESTS
  assign accepted     = |(win_req_valid & win_req_ready);
  assign request_free = ~(|win_req_valid) | accepted;
  assign present      = request_free & (state == REQUEST) & (reserved < SLOTS) & (first_allowed | (index != 5'd0));

  // A window opens only when the previous one has no request or response left in flight
  assign first_allowed = ~(|win_req_valid) & (outstanding == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= IDLE;
      gate          <= '0;
      index         <= '0;
      armed         <= 1'b0;
      win_req_valid <= '0;
      win_req_first <= 1'b0;
      win_req_last  <= 1'b0;
      win_req_gate  <= '0;
      win_req_word  <= '0;
    end else begin
      if (fetch_next) begin
        armed <= 1'b1;
      end

      if (present) begin
        win_req_valid            <= '0;
        win_req_valid[gate[6:5]] <= 1'b1;
        win_req_first           <= (index == 5'd0);
        win_req_last            <= (index == 5'd31);
        win_req_gate            <= gate[4:0];
        win_req_word            <= {index[1:0], index[4:2]};
        index                   <= index + 5'd1;
      end else if (accepted) begin
        win_req_valid <= '0;
      end

      case (state)
        IDLE: begin
          if (line_start) begin
            state <= REQUEST;
            gate  <= '0;
            index <= '0;
            armed <= 1'b0;
          end
        end
        WAIT: begin
          if (armed) begin
            state <= REQUEST;
            armed <= fetch_next;
          end
        end
        default: begin
          if (present && index == 5'd31) begin
            gate <= gate + 7'd1;
            if (gate == 7'd127) begin
              state <= IDLE;
            end else begin
              state <= WAIT;
            end
          end
        end
      endcase
    end
  end

  // Words are promised when a request is presented and freed a group at a time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved    <= '0;
      outstanding <= '0;
    end else begin
      reserved    <= reserved + present - (group_done ? 4'd4 : 4'd0);
      outstanding <= outstanding + accepted - response;
    end
  end

  // HISTORY BUS REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_valid_q <= '0;
    end else begin
      response_valid_q <= win_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int bus = 0; bus < 4; bus++) begin
      response_data_q[bus] <= win_rsp_data[bus];
      response_odd_q[bus]  <= win_rsp_ptr[bus][0];
    end
  end

  // RESPONSES
  // Responses of one window come from one partition, and the next window opens only after
  // all of them are in, so the source changes with the first request of a window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      receive_partition <= '0;
    end else if (present && index == 5'd0) begin
      receive_partition <= gate[6:5];
    end
  end

  assign response      = response_valid_q[receive_partition];
  assign response_data = response_data_q[receive_partition];
  assign response_odd  = (response_index == 5'd0) ? response_odd_q[receive_partition] : window_odd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_index <= '0;
      window_odd     <= 1'b0;
    end else if (response) begin
      response_index <= response_index + 5'd1;
      window_odd     <= response_odd;
    end
  end

  // LANDING SLOTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot   <= '0;
      read_group   <= '0;
      stored       <= '0;
      group_parity <= '0;
    end else begin
      stored <= stored + (response ? 4'd1 : 4'd0) - (group_done ? 4'd4 : 4'd0);
      if (response) begin
        write_slot <= (write_slot == SLOTS - 1) ? 4'd0 : write_slot + 4'd1;
        if (write_slot[1:0] == 2'd0) begin
          group_parity[write_slot[3:2]] <= response_odd;
        end
      end
      if (group_done) begin
        read_group <= (read_group == 2'd2) ? 2'd0 : read_group + 2'd1;
      end
    end
  end

  // Each slot is a register of its own behind its clock gate, joined into the
  // array by assignment, so that no reader takes the array for a memory with
  // one write clock a word.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        slot_clock;
    logic [63:0] word_q;

    clock_gate u_clock_gate (
      .clk     (clk),
      .enable  (response & (write_slot == slot)),
      .scan_en (scan_en),
      .gclk    (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      word_q <= response_data;
    end

    assign slot_data[slot] = word_q;
  end

  // OLDEST GROUP
  assign group_valid = (stored >= 4'd4);
  assign group_odd   = group_parity[read_group];

  always_comb begin
    for (int word = 0; word < 4; word++) begin
      case (read_group)
        2'd0:    group_words[word] = slot_data[word];
        2'd1:    group_words[word] = slot_data[4 + word];
        default: group_words[word] = slot_data[8 + word];
      endcase
    end
  end

endmodule
