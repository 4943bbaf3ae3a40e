// History ring of the partition, with its write pointers and every access to both history memories.
module history_writer (
  input  logic              clk,
  input  logic              rst_n,
  output logic              init_done,

  // SAMPLE WRITES
  input  logic              sample_valid,
  input  logic [4:0]        sample_gate,
  input  logic [31:0]       sample_data,

  // WINDOW READS
  input  logic              window_valid,      // request as registered at the pins
  input  logic              window_first,
  input  logic              window_last,
  input  logic [4:0]        window_gate,
  input  logic [4:0]        window_word,
  output logic              window_ready,
  output logic              response_valid,
  output logic [63:0]       response_data,
  output logic [5:0]        response_pointer,

  // SEQUENCER
  input  logic [4:0]        job_gate,
  input  logic              stream_start,
  input  logic              commit_start,
  output logic              commit_blocked,
  output logic              commit_done,

  // ESTIMATOR
  output logic              estimator_sample_valid,
  output logic [31:0]       estimator_sample_data,
  input  logic              estimator_sample_ready,
  input  logic              prediction_valid,
  input  logic [31:0]       prediction_data,
  input  logic              prediction_last,
  output logic              prediction_ready,

  // HISTORY MEMORIES
  output logic [1:0]        memory_enable,
  output logic [1:0]        memory_write,
  output logic [1:0][8:0]   memory_addr,
  output logic [1:0][63:0]  memory_wdata,
  output logic [1:0][63:0]  memory_wmask,
  input  logic [1:0][63:0]  memory_rdata
);

  localparam int QUEUE_DEPTH = 3;

  // ZERO-FILL
  logic [8:0] fill_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_address <= '0;
      init_done    <= 1'b0;
    end else if (!init_done) begin
      fill_address <= fill_address + 9'd1;
      if (fill_address == 9'd511) begin
        init_done <= 1'b1;
      end
    end
  end

  // WRITE POINTERS
  logic [5:0] write_pointer [32];
  logic [5:0] sample_slot;
  logic [5:0] job_pointer;

  assign sample_slot = write_pointer[sample_gate];
  assign job_pointer = write_pointer[job_gate];

  // WINDOW REQUEST QUEUE
  // The ready output is a register, so it must leave room for a request
  // already at the pins and one more that may be accepted while it drops.
  // Reads are served from the queue head only, which keeps the arbitration
  // on registered inputs.
  logic        ready_before;
  logic        request_present;
  logic [11:0] request_entry;
  logic [11:0] queue_entry [QUEUE_DEPTH];
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        queue_push;
  logic        queue_pop;
  logic [1:0]  push_index;
  logic        head_valid;
  logic [11:0] head_entry;
  logic [4:0]  head_gate;
  logic [4:0]  head_word;
  logic        head_first;
  logic        head_last;

  assign request_present = window_valid & ready_before;
  assign request_entry   = {window_last, window_first, window_word, window_gate};
  assign head_valid      = queue_count != 2'd0;
  assign head_entry      = queue_entry[0];
  assign head_gate       = head_entry[4:0];
  assign head_word       = head_entry[9:5];
  assign head_first      = head_entry[10];
  assign head_last       = head_entry[11];

  // WINDOW STATE
  logic [5:0] window_pointer;
  logic [5:0] head_pointer;
  logic [4:0] head_address_word;
  logic       read_hold;

  assign head_pointer      = head_first ? write_pointer[head_gate] : window_pointer;
  assign head_address_word = head_pointer[5:1] + head_word;

  // COMMIT STATE
  logic        commit_active;
  logic [5:0]  commit_slot;
  logic [31:0] low_half;
  logic        low_valid;
  logic [31:0] prediction_entry [2];
  logic [1:0]  prediction_entry_last;
  logic [1:0]  prediction_count;
  logic [1:0]  prediction_count_next;
  logic        prediction_push;
  logic        prediction_pop;
  logic        prediction_index;
  logic        prediction_waiting;
  logic        prediction_needs_write;
  logic        commit_pending;
  logic        commit_low_step;
  logic        commit_final;

  // A read of the gate in commit waits until its pointer has moved.
  assign read_hold        = (commit_active | commit_start) & (head_gate == job_gate);
  assign prediction_waiting     = commit_active & (prediction_count != 2'd0);
  assign prediction_needs_write = commit_slot[0] | prediction_entry_last[0];
  assign commit_pending   = prediction_waiting & prediction_needs_write;
  assign commit_low_step = prediction_waiting & ~prediction_needs_write;

  // ESTIMATOR STREAM STATE
  logic [4:0]  stream_word;
  logic [4:0]  words_left;
  logic        stream_odd;
  logic        stream_first_word;
  logic [63:0] buffer_data [2];
  logic [1:0]  buffer_low;
  logic [1:0]  buffer_high;
  logic [1:0]  buffer_count;
  logic        buffer_take;
  logic        buffer_pop;
  logic        buffer_push;
  logic [1:0]  buffer_after_pop;
  logic [1:0]  stream_outstanding;
  logic        stream_launch;

  // READ PIPELINES
  logic       window_stage1_valid;
  logic       window_stage1_memory;
  logic [5:0] window_stage1_pointer;
  logic       window_stage2_valid;
  logic       window_stage2_memory;
  logic [5:0] window_stage2_pointer;
  logic       stream_stage1_valid;
  logic       stream_stage1_memory;
  logic       stream_stage1_first;
  logic       stream_stage1_last;
  logic       stream_stage2_valid;
  logic       stream_stage2_memory;
  logic       stream_stage2_first;
  logic       stream_stage2_last;

  assign buffer_take        = estimator_sample_valid & estimator_sample_ready;
  assign buffer_pop         = buffer_take & ~(buffer_low[0] & buffer_high[0]);
  assign buffer_push        = stream_stage2_valid;
  assign buffer_after_pop   = buffer_count - {1'b0, buffer_pop};
  assign stream_outstanding = {1'b0, stream_stage1_valid} + {1'b0, stream_stage2_valid};
  assign stream_launch       = (words_left != 5'd0) & ((3'(buffer_after_pop) + 3'(stream_outstanding)) < 3'd2);

  // ARBITRATION
  // Fixed priority on each memory: sample write, window read, commit write,
  // estimator read. The sample write never waits.
  logic [1:0] sample_request;
  logic [1:0] window_request;
  logic [1:0] commit_request;
  logic [1:0] stream_request;
  logic [1:0] sample_grant;
  logic [1:0] window_grant;
  logic [1:0] commit_grant;
  logic [1:0] stream_grant;
  logic       window_granted;
  logic       commit_granted;
  logic       stream_granted;

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      sample_request[m] = init_done & sample_valid & (sample_gate[4] == m[0]);
      window_request[m] = init_done & head_valid & ~read_hold & (head_gate[4] == m[0]);
      commit_request[m] = commit_pending & (job_gate[4] == m[0]);
      stream_request[m] = stream_launch & (job_gate[4] == m[0]);
      sample_grant[m]   = sample_request[m];
      window_grant[m]   = window_request[m] & ~sample_request[m];
      commit_grant[m]   = commit_request[m] & ~sample_request[m] & ~window_request[m];
      stream_grant[m]   = stream_request[m] & ~sample_request[m] & ~window_request[m] & ~commit_request[m];
    end
  end

  assign window_granted = |window_grant;
  assign commit_granted = |commit_grant;
  assign stream_granted = |stream_grant;
  assign commit_final   = commit_granted & prediction_entry_last[0];

  // MEMORY PORTS
  logic [8:0]  sample_address;
  logic [8:0]  window_address;
  logic [8:0]  commit_address;
  logic [8:0]  stream_address;
  logic [63:0] sample_mask;
  logic [63:0] commit_wdata;
  logic [63:0] commit_mask;

  assign sample_address = {sample_gate[3:0], sample_slot[5:1]};
  assign window_address = {head_gate[3:0], head_address_word};
  assign commit_address = {job_gate[3:0], commit_slot[5:1]};
  assign stream_address = {job_gate[3:0], stream_word};
  assign sample_mask    = {{32{sample_slot[0]}}, {32{~sample_slot[0]}}};
  assign commit_wdata   = {prediction_entry[0], commit_slot[0] ? low_half : prediction_entry[0]};
  assign commit_mask    = {{32{commit_slot[0]}}, {32{~commit_slot[0] | low_valid}}};

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      if (!init_done) begin
        memory_enable[m] = 1'b1;
        memory_write[m]  = 1'b1;
        memory_addr[m]   = fill_address;
        memory_wdata[m]  = '0;
        memory_wmask[m]  = '1;
      end else if (sample_grant[m]) begin
        memory_enable[m] = 1'b1;
        memory_write[m]  = 1'b1;
        memory_addr[m]   = sample_address;
        memory_wdata[m]  = {sample_data, sample_data};
        memory_wmask[m]  = sample_mask;
      end else if (window_grant[m]) begin
        memory_enable[m] = 1'b1;
        memory_write[m]  = 1'b0;
        memory_addr[m]   = window_address;
        memory_wdata[m]  = commit_wdata;
        memory_wmask[m]  = commit_mask;
      end else if (commit_grant[m]) begin
        memory_enable[m] = 1'b1;
        memory_write[m]  = 1'b1;
        memory_addr[m]   = commit_address;
        memory_wdata[m]  = commit_wdata;
        memory_wmask[m]  = commit_mask;
      end else begin
        memory_enable[m] = stream_grant[m];
        memory_write[m]  = 1'b0;
        memory_addr[m]   = stream_address;
        memory_wdata[m]  = commit_wdata;
        memory_wmask[m]  = commit_mask;
      end
    end
  end

  // POINTER UPDATE
  // A commit's last write and a sample write never hit one gate in the same
  // cycle, because both need the same memory.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int g = 0; g < 32; g++) begin
        write_pointer[g] <= '0;
      end
    end else begin
      for (int g = 0; g < 32; g++) begin
        if (init_done && sample_valid && sample_gate == g[4:0]) begin
          write_pointer[g] <= sample_slot + 6'd1;
        end else if (commit_final && job_gate == g[4:0]) begin
          write_pointer[g] <= commit_slot + 6'd1;
        end
      end
    end
  end

  // QUEUE CONTROL
  assign queue_pop        = window_granted;
  assign queue_push       = request_present;
  assign queue_count_next = queue_count + {1'b0, queue_push} - {1'b0, queue_pop};
  assign push_index       = queue_count - {1'b0, queue_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count  <= '0;
      window_ready <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      queue_count  <= queue_count_next;
      window_ready <= init_done & ((3'(queue_count_next) + 3'(window_ready) + 3'd1) <= 3'(QUEUE_DEPTH));
      ready_before <= window_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      if (queue_pop && i < QUEUE_DEPTH - 1) begin
        queue_entry[i] <= queue_entry[i + 1];
      end
      if (queue_push && push_index == i[1:0]) begin
        queue_entry[i] <= request_entry;
      end
    end
  end

  // OPEN WINDOWS
  // A window is open from the arrival of its first request at the pin
  // register until its last read is launched. The tail of one window and the
  // start of the next can both be inside, so two are tracked. A first request
  // that meets a commit decision in its pin register cycle is held behind
  // the commit by the read hold, so the window still sees the gate either
  // before or after the whole commit.
  logic [1:0] open_valid;
  logic [4:0] open_gate [2];
  logic       open_push;
  logic       open_pop;
  logic       open_index;

  assign open_push      = request_present & window_first;
  assign open_pop       = window_granted & head_last;
  assign open_index     = open_valid[0] & ~(open_pop & ~open_valid[1]);
  assign commit_blocked = (open_valid[0] & (open_gate[0] == job_gate)) | (open_valid[1] & (open_gate[1] == job_gate));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid     <= '0;
      open_gate[0]   <= '0;
      open_gate[1]   <= '0;
      window_pointer <= '0;
    end else begin
      if (open_pop) begin
        open_valid   <= {1'b0, open_valid[1]};
        open_gate[0] <= open_gate[1];
      end
      if (open_push) begin
        open_valid[open_index] <= 1'b1;
        open_gate[open_index]  <= window_gate;
      end
      if (window_granted && head_first) begin
        window_pointer <= head_pointer;
      end
    end
  end

  // WINDOW RESPONSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_stage1_valid <= 1'b0;
      window_stage2_valid <= 1'b0;
      response_valid      <= 1'b0;
    end else begin
      window_stage1_valid <= window_granted;
      window_stage2_valid <= window_stage1_valid;
      response_valid      <= window_stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    window_stage1_memory  <= window_grant[1];
    window_stage1_pointer <= head_pointer;
    window_stage2_memory  <= window_stage1_memory;
    window_stage2_pointer <= window_stage1_pointer;
    if (window_stage2_valid) begin
      response_data    <= memory_rdata[window_stage2_memory];
      response_pointer <= window_stage2_pointer;
    end
  end

  // COMMIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_active <= 1'b0;
      commit_done   <= 1'b0;
      commit_slot   <= '0;
      low_valid     <= 1'b0;
    end else begin
      commit_done <= commit_final;
      if (commit_start) begin
        commit_active <= 1'b1;
        commit_slot   <= job_pointer;
        low_valid     <= 1'b0;
      end else if (commit_low_step) begin
        commit_slot <= commit_slot + 6'd1;
        low_valid   <= 1'b1;
      end else if (commit_granted) begin
        commit_slot <= commit_slot + 6'd1;
        low_valid   <= 1'b0;
        if (prediction_entry_last[0]) begin
          commit_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (commit_low_step) begin
      low_half <= prediction_entry[0];
    end
  end

  // PREDICTION INPUT BUFFER
  // Two entries let the ready output come from a register and still take
  // one prediction per cycle. Ready looks at the next count, so a push never
  // meets a full buffer and lands at entry 0 or 1.
  assign prediction_push       = prediction_valid & prediction_ready;
  assign prediction_pop        = commit_low_step | commit_granted;
  assign prediction_count_next = prediction_count + {1'b0, prediction_push} - {1'b0, prediction_pop};
  assign prediction_index      = prediction_count[0] & ~prediction_pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prediction_count      <= '0;
      prediction_ready      <= 1'b0;
      prediction_entry_last <= '0;
    end else begin
      prediction_count <= prediction_count_next;
      prediction_ready <= prediction_count_next <= 2'd1;
      if (prediction_pop) begin
        prediction_entry_last[0] <= prediction_entry_last[1];
      end
      if (prediction_push) begin
        prediction_entry_last[prediction_index] <= prediction_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (prediction_pop) begin
      prediction_entry[0] <= prediction_entry[1];
    end
    if (prediction_push) begin
      prediction_entry[prediction_index] <= prediction_data;
    end
  end

  // ESTIMATOR STREAM
  // The 32 samples before the gap start at slot P - 32, which is P with its
  // top bit flipped. From an odd slot the stream reads 17 words and uses
  // only the high half of the first and the low half of the last.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left          <= '0;
      stream_word         <= '0;
      stream_odd          <= 1'b0;
      stream_first_word   <= 1'b0;
      stream_stage1_valid <= 1'b0;
      stream_stage2_valid <= 1'b0;
    end else begin
      if (stream_start) begin
        words_left        <= 5'd16 + {4'd0, job_pointer[0]};
        stream_word       <= {~job_pointer[5], job_pointer[4:1]};
        stream_odd        <= job_pointer[0];
        stream_first_word <= 1'b1;
      end else if (stream_granted) begin
        words_left        <= words_left - 5'd1;
        stream_word       <= stream_word + 5'd1;
        stream_first_word <= 1'b0;
      end
      stream_stage1_valid <= stream_granted;
      stream_stage2_valid <= stream_stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stream_stage1_memory <= stream_grant[1];
    stream_stage1_first  <= stream_first_word;
    stream_stage1_last   <= words_left == 5'd1;
    stream_stage2_memory <= stream_stage1_memory;
    stream_stage2_first  <= stream_stage1_first;
    stream_stage2_last   <= stream_stage1_last;
  end

  // SAMPLE BUFFER
  logic       buffer_index;
  logic       landing_low;
  logic       landing_high;

  assign buffer_index           = buffer_after_pop[0];
  assign landing_low            = ~(stream_stage2_first & stream_odd);
  assign landing_high           = ~(stream_stage2_last & stream_odd);
  assign estimator_sample_valid = buffer_low[0] | buffer_high[0];
  assign estimator_sample_data  = buffer_low[0] ? buffer_data[0][31:0] : buffer_data[0][63:32];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count <= '0;
      buffer_low   <= '0;
      buffer_high  <= '0;
    end else begin
      buffer_count <= buffer_after_pop + {1'b0, buffer_push};
      if (buffer_pop) begin
        buffer_low  <= {1'b0, buffer_low[1]};
        buffer_high <= {1'b0, buffer_high[1]};
      end else if (buffer_take) begin
        buffer_low[0] <= 1'b0;
      end
      if (buffer_push) begin
        buffer_low[buffer_index]  <= landing_low;
        buffer_high[buffer_index] <= landing_high;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_pop) begin
      buffer_data[0] <= buffer_data[1];
    end
    if (buffer_push) begin
      buffer_data[buffer_index] <= memory_rdata[stream_stage2_memory];
    end
  end

endmodule
