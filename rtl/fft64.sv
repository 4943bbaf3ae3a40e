// Windowed 64-point radix-4 FFT over two single-port buffers, and the read-out of its bins.
module fft64 #(
  parameter int OUTPUT_CREDITS = 17          // output queue of 16 and the port register
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            window_en,
  input  logic            group_valid,
  input  logic [3:0][63:0] group_words,
  input  logic            group_odd,
  output logic            group_done,
  output logic            fetch_next,

  output logic            bin_valid,
  output logic [23:0]     bin_i,
  output logic [23:0]     bin_q,
  output logic            bin_last,
  input  logic            bin_taken
);

  // Third-stage count at which the next gate is fetched, so that its first group lands as the load starts
  localparam logic [5:0] FETCH_AT = 6'd52;

  typedef enum logic [2:0] {
    LOAD   = 3'd0,
    WAIT_2 = 3'd1,
    STAGE2 = 3'd2,
    WAIT_3 = 3'd3,
    STAGE3 = 3'd4
  } fft_state_t;

  fft_state_t         state;
  logic [5:0]         count;
  logic               role;             // buffer that is loaded and read out for this gate
  logic               written;

  logic               launch_load;
  logic               launch_read;
  logic               launch;
  logic [1:0]         position;
  logic [3:0]         quad;
  logic [2:0]         load_group;
  logic               load_high;
  logic [3:0]         load_index;
  logic [1:0]         load_slot;
  logic [31:0]        load_sample;
  logic [15:0]        rom_weight;
  logic [5:0]         read_address;
  logic               read_buffer;
  logic [5:0]         launch_base;
  logic [3:0]         launch_step;
  logic [1:0]         launch_span;
  logic               launch_dest;
  logic               launch_last;

  logic signed [15:0] window_sample_i;
  logic signed [15:0] window_sample_q;
  logic [15:0]        window_weight;
  logic signed [32:0] window_product_i;
  logic signed [32:0] window_product_q;
  logic signed [32:0] window_rounded_i;
  logic signed [32:0] window_rounded_q;

  logic [1:0]         tag_valid;
  logic [1:0]         tag_from_load;
  logic [1:0]         tag_buffer;
  logic [1:0]         tag_position [2];
  logic [5:0]         tag_base [2];
  logic [3:0]         tag_step [2];
  logic [1:0]         tag_span [2];
  logic [1:0]         tag_dest;
  logic [1:0]         tag_last;
  logic [1:0]         tag_stage [2];

  logic [47:0]        point;
  logic [47:0]        collect_a;
  logic [47:0]        collect_b;
  logic [47:0]        collect_c;
  logic               quad_load;

  logic               out_valid;
  logic [47:0]        out_data;
  logic [5:0]         out_address;
  logic               out_dest;
  logic               out_last;
  logic [1:0]         out_stage;
  logic               stage_written;

  logic               readout_busy;
  logic               readout_buffer;
  logic [5:0]         readout_bin;
  logic [6:0]         readout_gate;
  logic [4:0]         credits;
  logic               readout_launch;
  logic               readout_clear;
  logic [1:0]         readout_valid;
  logic [1:0]         readout_from;
  logic [1:0]         readout_last;

  logic [1:0]         buffer_enable;
  logic [1:0]         buffer_write;
  logic [5:0]         buffer_address [2];
  logic [63:0]        buffer_rdata [2];

  // LAUNCH
  // One point a cycle enters the butterfly, from the history words during the load or from
  // a buffer during the second and third stage. Both sources take two cycles.
  assign launch_load = (state == LOAD) & group_valid;
  assign launch_read = (state == STAGE2) | (state == STAGE3);
  assign launch      = launch_load | launch_read;
  assign position   = count[1:0];
  assign quad       = count[5:2];

  // Load order: words j, j+8, j+16, j+24 of the window, low halves then high halves. With an
  // odd pointer the low halves of group 0 hold sample 63 first, so that quad is rotated by one.
  assign load_group = count[5:3];
  assign load_high  = count[2];

  always_comb begin
    if (!group_odd) begin
      load_index = {load_group, load_high};
    end else if (load_high) begin
      load_index = {load_group, 1'b0};
    end else begin
      load_index = {load_group, 1'b0} - 4'd1;
    end
    if (group_odd && !load_high && load_group == 3'd0) begin
      load_slot = position + 2'd1;
    end else begin
      load_slot = position;
    end
  end

  assign load_sample = load_high ? group_words[load_slot][63:32] : group_words[load_slot][31:0];

  window_rom u_window_rom (
    .index  ({position, load_index}),
    .weight (rom_weight)
  );

  always_comb begin
    case (state)
      STAGE2: begin
        read_address = {quad[3:2], position, quad[1:0]};
        read_buffer  = role;
        launch_base   = {quad[3:2], 2'd0, quad[1:0]};
        launch_step   = {quad[1:0], 2'd0};
        launch_span   = 2'd1;
        launch_dest   = ~role;
      end
      STAGE3: begin
        read_address = {quad, position};
        read_buffer  = ~role;
        launch_base   = {quad, 2'd0};
        launch_step   = 4'd0;
        launch_span   = 2'd2;
        launch_dest   = role;
      end
      default: begin
        read_address = {quad, position};
        read_buffer  = role;
        launch_base   = {2'd0, load_index};
        launch_step   = load_index;
        launch_span   = 2'd0;
        launch_dest   = role;
      end
    endcase
  end

  assign launch_last = (count == 6'd63);

  // SEQUENCER
  assign stage_written = out_valid & out_last;
  assign readout_clear = ~readout_busy | (readout_launch & (readout_bin == 6'd63));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state   <= LOAD;
      count   <= '0;
      role    <= 1'b0;
      written <= 1'b0;
    end else begin
      if (stage_written) begin
        written <= 1'b1;
      end
      case (state)
        LOAD: begin
          if (launch_load) begin
            count <= count + 6'd1;
            if (launch_last) begin
              state   <= WAIT_2;
              written <= 1'b0;
            end
          end
        end
        WAIT_2: begin
          if ((written || stage_written) && readout_clear) begin
            state <= STAGE2;
          end
        end
        STAGE2: begin
          count <= count + 6'd1;
          if (launch_last) begin
            state   <= WAIT_3;
            written <= 1'b0;
          end
        end
        WAIT_3: begin
          if (written || stage_written) begin
            state <= STAGE3;
          end
        end
        default: begin
          count <= count + 6'd1;
          if (launch_last) begin
            state <= LOAD;
            role  <= ~role;
          end
        end
      endcase
    end
  end

  assign group_done = launch_load & (count[2:0] == 3'd7);
  assign fetch_next = (state == STAGE3) & (count == FETCH_AT);

  // WINDOW
  always_ff @(posedge clk) begin
    window_sample_i  <= load_sample[31:16];
    window_sample_q  <= load_sample[15:0];
    window_weight    <= window_en ? rom_weight : 16'hffff;
    window_product_i <= window_sample_i * $signed({1'b0, window_weight});
    window_product_q <= window_sample_q * $signed({1'b0, window_weight});
  end

  assign window_rounded_i = window_product_i + 33'sd16384;
  assign window_rounded_q = window_product_q + 33'sd16384;

  // POINT TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[0], launch};
    end
  end

  always_ff @(posedge clk) begin
    tag_from_load   <= {tag_from_load[0], launch_load};
    tag_buffer      <= {tag_buffer[0], read_buffer};
    tag_dest        <= {tag_dest[0], launch_dest};
    tag_last        <= {tag_last[0], launch_last};
    tag_position[0] <= position;
    tag_position[1] <= tag_position[0];
    tag_base[0]     <= launch_base;
    tag_base[1]     <= tag_base[0];
    tag_step[0]     <= launch_step;
    tag_step[1]     <= tag_step[0];
    tag_span[0]     <= launch_span;
    tag_span[1]     <= tag_span[0];
    tag_stage[0]    <= (state == LOAD) ? 2'd0 : launch_span;
    tag_stage[1]    <= tag_stage[0];
  end

  // COLLECT A QUAD
  always_comb begin
    if (tag_from_load[1]) begin
      point = {{6{window_rounded_i[32]}}, window_rounded_i[32:15], {6{window_rounded_q[32]}}, window_rounded_q[32:15]};
    end else if (tag_buffer[1]) begin
      point = buffer_rdata[1][47:0];
    end else begin
      point = buffer_rdata[0][47:0];
    end
  end

  always_ff @(posedge clk) begin
    if (tag_valid[1] && tag_position[1] == 2'd0) begin
      collect_a <= point;
    end
    if (tag_valid[1] && tag_position[1] == 2'd1) begin
      collect_b <= point;
    end
    if (tag_valid[1] && tag_position[1] == 2'd2) begin
      collect_c <= point;
    end
  end

  assign quad_load = tag_valid[1] & (tag_position[1] == 2'd3);

  radix4_butterfly u_butterfly (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (quad_load),
    .in_a        (collect_a),
    .in_b        (collect_b),
    .in_c        (collect_c),
    .in_d        (point),
    .in_base     (tag_base[1]),
    .in_step     (tag_step[1]),
    .in_span     (tag_span[1]),
    .in_dest     (tag_dest[1]),
    .in_last     (tag_last[1]),
    .in_stage    (tag_stage[1]),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_address (out_address),
    .out_dest    (out_dest),
    .out_last    (out_last),
    .out_stage   (out_stage)
  );

  // READ-OUT
  // Bins leave in natural order, so bin k is read at its digit-reversed address. A bin is read
  // only against a credit for a free place in the output stage.
  assign readout_launch = readout_busy & (credits != 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_busy   <= 1'b0;
      readout_buffer <= 1'b0;
      readout_bin    <= '0;
      readout_gate   <= '0;
      credits        <= 5'(OUTPUT_CREDITS);
    end else begin
      credits <= credits - readout_launch + bin_taken;
      if (stage_written && out_stage == 2'd2) begin
        readout_busy   <= 1'b1;
        readout_buffer <= out_dest;
        readout_bin    <= '0;
      end else if (readout_launch) begin
        readout_bin <= readout_bin + 6'd1;
        if (readout_bin == 6'd63) begin
          readout_busy <= 1'b0;
          readout_gate <= readout_gate + 7'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_valid <= '0;
    end else begin
      readout_valid <= {readout_valid[0], readout_launch};
    end
  end

  always_ff @(posedge clk) begin
    readout_from <= {readout_from[0], readout_buffer};
    readout_last <= {readout_last[0], (readout_gate == 7'd127) & (readout_bin == 6'd63)};
  end

  assign bin_valid = readout_valid[1];
  assign bin_last  = readout_last[1];
  assign bin_i     = readout_from[1] ? buffer_rdata[1][47:24] : buffer_rdata[0][47:24];
  assign bin_q     = readout_from[1] ? buffer_rdata[1][23:0] : buffer_rdata[0][23:0];

  // BUFFERS
  // The schedule keeps the engine's read, its write and the read-out on different buffers
  // or in different cycles, so each port sees at most one of them.
  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    logic engine_read;
    logic engine_write;
    logic readout_read;

    assign engine_read  = launch_read & (read_buffer == buffer);
    assign engine_write = out_valid & (out_dest == buffer);
    assign readout_read = readout_launch & (readout_buffer == buffer);

    assign buffer_enable[buffer] = engine_read | engine_write | readout_read;
    assign buffer_write[buffer]  = engine_write;

    always_comb begin
      if (engine_write) begin
        buffer_address[buffer] = out_address;
      end else if (readout_read) begin
        buffer_address[buffer] = {readout_bin[1:0], readout_bin[3:2], readout_bin[5:4]};
      end else begin
        buffer_address[buffer] = read_address;
      end
    end
  end

  sram_64x64 u_buffer_0 (
    .clk   (clk),
    .enable (buffer_enable[0]),
    .write (buffer_write[0]),
    .addr  (buffer_address[0]),
    .wdata ({16'd0, out_data}),
    .wmask ({64{1'b1}}),
    .rdata (buffer_rdata[0])
  );

  sram_64x64 u_buffer_1 (
    .clk   (clk),
    .enable (buffer_enable[1]),
    .write (buffer_write[1]),
    .addr  (buffer_address[1]),
    .wdata ({16'd0, out_data}),
    .wmask ({64{1'b1}}),
    .rdata (buffer_rdata[1])
  );

endmodule
