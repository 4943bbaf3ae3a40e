// Step-up of the reflection coefficients to direct form and forward prediction of the gap, on the estimator's lanes.
module forward_extrapolator #(
  parameter int MAC_LANES = 2
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  // JOB
  input  logic                            clear,           // a new gate starts
  input  logic                            step,            // k[step_order] is in the coefficient memory
  input  logic [3:0]                      step_order,
  input  logic [4:0]                      gate,
  input  logic [5:0]                      fill,
  output logic                            done,
  // SAMPLE HISTORY
  input  logic                            history_load,
  input  logic [13:0]                     history_i,       // sample rounded to 14 bits
  input  logic [13:0]                     history_q,
  // COEFFICIENT READS
  output logic                            coef_read,
  output logic [7:0]                      coef_addr,
  input  logic [31:0]                     coef_rdata,
  // LANES
  output logic                            lanes_active,
  output logic [MAC_LANES-1:0][3:0][15:0] lane_x,
  output logic [MAC_LANES-1:0][3:0][13:0] lane_y,
  output logic [MAC_LANES-1:0][15:0]      lane_addend_i,
  output logic [MAC_LANES-1:0][15:0]      lane_addend_q,
  output logic [MAC_LANES-1:0]            lane_addend_enable,
  input  logic [MAC_LANES-1:0][31:0]      lane_result_i,
  input  logic [MAC_LANES-1:0][31:0]      lane_result_q,
  // PREDICTIONS
  output logic                            pred_write,
  output logic [4:0]                      pred_index,
  output logic [31:0]                     pred_data
);

  typedef enum logic [2:0] {
    FE_IDLE,
    FE_LOAD,
    FE_NORMALIZE,
    FE_LAUNCH,
    FE_SETTLE,
    FE_PREDICT,
    FE_FLUSH
  } phase_t;

  typedef enum logic [1:0] {
    KIND_NONE,
    KIND_STEP,
    KIND_PREDICT
  } kind_t;

  localparam int LAST_SLOT = 8 - MAC_LANES;   // first term of the last cycle of a prediction

  phase_t             phase;
  logic [3:0]         order;
  logic [2:0]         slot;          // first operation or term of this cycle, or settle cycle
  logic [5:0]         period;        // prediction being launched
  logic [5:0]         out_count;     // predictions written

  logic signed [15:0] a_i [8];       // a[1] to a[8]
  logic signed [15:0] a_q [8];
  logic [3:0]         exponent;
  logic [1:0]         norm_shift;
  logic signed [13:0] k_i;
  logic signed [13:0] k_q;

  logic [13:0]        newest_i;
  logic [13:0]        newest_q;
  logic [13:0]        history_reg_i [7];   // entry h holds the operand of term h + 2
  logic [13:0]        history_reg_q [7];

  logic signed [37:0] accumulator_i;
  logic signed [37:0] accumulator_q;
  logic signed [37:0] sum_i;
  logic signed [37:0] sum_q;
  logic               final_now;
  logic [13:0]        last_operand_i;
  logic [13:0]        last_operand_q;

  kind_t              tag_kind [3];
  logic               tag_first [3];
  logic               tag_last [3];
  logic [MAC_LANES-1:0] tag_valid [3];
  logic [2:0]         tag_dest [3][MAC_LANES];

  // FUNCTIONS
  function automatic logic signed [15:0] saturate16(input logic signed [37:0] value);
    if (value > 38'sd32767) begin
      return 16'sh7fff;
    end
    if (value < -38'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [13:0] round14(input logic signed [15:0] value);
    logic signed [14:0] rounded;
    rounded = 15'($signed(value[15:2])) + 15'(value[1]);
    if (rounded > 15'sd8191) begin
      return 14'sd8191;
    end
    return rounded[13:0];
  endfunction

  // SHIFTS
  // Registered in every settle cycle. The exponent is final once order 8 settles, so the
  // prediction sums see a constant and no shifter.
  logic [3:0]         result_shift;   // sh = 11 - e
  logic [15:0]        round_constant;

  always_ff @(posedge clk) begin
    if (phase == FE_SETTLE) begin
      result_shift <= 4'd11 - exponent;
      round_constant <= 16'd1 << (4'd10 - exponent);
    end
  end

  // NORMALIZATION
  logic       fits_13;
  logic       fits_14;
  logic [1:0] next_shift;

  always_comb begin
    fits_13 = 1'b1;
    fits_14 = 1'b1;
    for (int j = 0; j < 8; j++) begin
      if (a_i[j][15:13] != {3{a_i[j][15]}} || a_q[j][15:13] != {3{a_q[j][15]}}) begin
        fits_13 = 1'b0;
      end
      if (a_i[j][15] != a_i[j][14] || a_q[j][15] != a_q[j][14]) begin
        fits_14 = 1'b0;
      end
    end
    next_shift = fits_13 ? 2'd0 : (fits_14 ? 2'd1 : 2'd2);
  end

  // NEWEST COEFFICIENT
  // a[m] = (k[m] + 2^(e-1)) >>> e, with e the exponent after this order's normalization.
  logic signed [16:0] newest_sum_i;
  logic signed [16:0] newest_sum_q;
  logic signed [15:0] newest_coef_i;
  logic signed [15:0] newest_coef_q;

  always_comb begin
    newest_sum_i = 17'(k_i);
    newest_sum_q = 17'(k_q);
    if (exponent != '0) begin
      newest_sum_i = newest_sum_i + (17'sd1 <<< (exponent - 4'd1));
      newest_sum_q = newest_sum_q + (17'sd1 <<< (exponent - 4'd1));
    end
    newest_coef_i = 16'(newest_sum_i >>> exponent);
    newest_coef_q = 16'(newest_sum_q >>> exponent);
  end

  // FINAL STAGE
  logic signed [15:0] prediction_i;
  logic signed [15:0] prediction_q;
  logic [13:0]        rounded_i;
  logic [13:0]        rounded_q;

  always_comb begin
    prediction_i = saturate16(sum_i >>> result_shift);
    prediction_q = saturate16(sum_q >>> result_shift);
    rounded_i = round14(prediction_i);
    rounded_q = round14(prediction_q);
  end

  // With two lanes the newest term is launched in the cycle its operand leaves the final stage, so it
  // bypasses the register.
  logic [13:0] newest_operand_i;
  logic [13:0] newest_operand_q;

  always_comb begin
    newest_operand_i = last_operand_i;
    newest_operand_q = last_operand_q;
    if (period == '0) begin
      newest_operand_i = newest_i;
      newest_operand_q = newest_q;
    end else if (final_now) begin
      newest_operand_i = rounded_i;
      newest_operand_q = rounded_q;
    end
  end

  // operand of term i at index i - 1
  logic [13:0] term_operand_i [8];
  logic [13:0] term_operand_q [8];

  always_comb begin
    term_operand_i[0] = newest_operand_i;
    term_operand_q[0] = newest_operand_q;
    for (int h = 0; h < 7; h++) begin
      term_operand_i[h+1] = history_reg_i[h];
      term_operand_q[h+1] = history_reg_q[h];
    end
  end

  // LAUNCH
  kind_t                launch_kind;
  logic [MAC_LANES-1:0] launch_valid;
  logic [2:0]           launch_dest [MAC_LANES];
  logic                 last_launch;
  logic                 period_end;

  always_comb begin
    launch_kind = KIND_NONE;
    launch_valid = '0;
    lanes_active = 1'b0;
    last_launch = 1'b0;
    period_end = 1'b0;
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      logic [3:0]         op_index;
      logic [3:0]         pair;
      logic [3:0]         dest;
      logic [3:0]         source;
      logic [3:0]         term;
      logic signed [15:0] source_i;
      logic signed [15:0] source_q;
      logic [13:0]        operand_i;
      logic [13:0]        operand_q;

      launch_dest[lane] = '0;
      lane_x[lane] = '0;
      lane_y[lane] = '0;
      lane_addend_i[lane] = '0;
      lane_addend_q[lane] = '0;
      lane_addend_enable[lane] = 1'b0;

      // step-up: operation q writes a[1 + q/2] for even q and a[m - 1 - q/2] for odd q
      op_index = 4'(slot) + 4'(lane);
      pair = op_index >> 1;
      dest = op_index[0] ? (order - 4'd1 - pair) : (4'd1 + pair);
      source = order - dest;
      source_i = a_i[source[2:0] - 3'd1] >>> norm_shift;
      source_q = a_q[source[2:0] - 3'd1] >>> norm_shift;

      // extrapolation: oldest term first
      term = 4'd8 - op_index;
      operand_i = term_operand_i[3'(term - 4'd1)];
      operand_q = term_operand_q[3'(term - 4'd1)];

      if (phase == FE_LAUNCH) begin
        launch_kind = KIND_STEP;
        lanes_active = 1'b1;
        launch_valid[lane] = (op_index + 4'd2 <= order);
        launch_dest[lane] = dest[2:0];
        lane_x[lane][0] = source_i;
        lane_y[lane][0] = k_i;
        lane_x[lane][1] = source_q;
        lane_y[lane][1] = k_q;
        lane_x[lane][2] = source_i;
        lane_y[lane][2] = k_q;
        lane_x[lane][3] = source_q;
        lane_y[lane][3] = -k_i;
        lane_addend_i[lane] = a_i[dest[2:0] - 3'd1] >>> norm_shift;
        lane_addend_q[lane] = a_q[dest[2:0] - 3'd1] >>> norm_shift;
        lane_addend_enable[lane] = 1'b1;
      end

      if (phase == FE_PREDICT) begin
        launch_kind = KIND_PREDICT;
        lanes_active = 1'b1;
        launch_valid[lane] = 1'b1;
        lane_x[lane][0] = -a_i[term[2:0] - 3'd1];
        lane_y[lane][0] = operand_i;
        lane_x[lane][1] = a_q[term[2:0] - 3'd1];
        lane_y[lane][1] = operand_q;
        lane_x[lane][2] = -a_i[term[2:0] - 3'd1];
        lane_y[lane][2] = operand_q;
        lane_x[lane][3] = -a_q[term[2:0] - 3'd1];
        lane_y[lane][3] = operand_i;
      end
    end

    if (phase == FE_LAUNCH) begin
      last_launch = (4'(slot) + 4'(MAC_LANES) + 4'd2 > order);
    end
    if (phase == FE_PREDICT) begin
      period_end = (slot == 3'(LAST_SLOT));
    end
  end

  // OPERATION TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        tag_kind[stage] <= KIND_NONE;
        tag_first[stage] <= 1'b0;
        tag_last[stage] <= 1'b0;
        tag_valid[stage] <= '0;
        for (int lane = 0; lane < MAC_LANES; lane++) begin
          tag_dest[stage][lane] <= '0;
        end
      end
    end else begin
      tag_kind[0] <= launch_kind;
      tag_first[0] <= (slot == '0);
      tag_last[0] <= (slot == 3'(LAST_SLOT));
      tag_valid[0] <= launch_valid;
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        tag_dest[0][lane] <= launch_dest[lane];
      end
      for (int stage = 1; stage < 3; stage++) begin
        tag_kind[stage] <= tag_kind[stage-1];
        tag_first[stage] <= tag_first[stage-1];
        tag_last[stage] <= tag_last[stage-1];
        tag_valid[stage] <= tag_valid[stage-1];
        for (int lane = 0; lane < MAC_LANES; lane++) begin
          tag_dest[stage][lane] <= tag_dest[stage-1][lane];
        end
      end
    end
  end

  // CONTROL
  // Orders 1 to 7 are stepped up inside the estimator's turnarounds, where the lanes are free, and
  // order 8 after the last coefficient, followed by the predictions.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= FE_IDLE;
      order <= '0;
      slot <= '0;
      period <= '0;
      out_count <= '0;
      exponent <= '0;
      norm_shift <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        exponent <= '0;
        norm_shift <= '0;
        out_count <= '0;
        period <= '0;
      end

      case (phase)
        FE_IDLE: begin
          if (step) begin
            phase <= FE_LOAD;
            order <= step_order;
          end
        end

        FE_LOAD: begin
          phase <= FE_NORMALIZE;
        end

        FE_NORMALIZE: begin
          slot <= '0;
          if (order == 4'd1) begin
            phase <= FE_IDLE;
          end else begin
            norm_shift <= next_shift;
            exponent <= exponent + 4'(next_shift);
            phase <= FE_LAUNCH;
          end
        end

        FE_LAUNCH: begin
          slot <= slot + 3'(MAC_LANES);
          if (last_launch) begin
            phase <= FE_SETTLE;
            slot <= '0;
          end
        end

        // three cycles until the last result of the order is written back
        FE_SETTLE: begin
          slot <= slot + 3'd1;
          if (slot == 3'd2) begin
            slot <= '0;
            if (order != 4'd8) begin
              phase <= FE_IDLE;
            end else if (fill == '0) begin
              phase <= FE_FLUSH;
            end else begin
              phase <= FE_PREDICT;
            end
          end
        end

        FE_PREDICT: begin
          slot <= slot + 3'(MAC_LANES);
          if (period_end) begin
            slot <= '0;
            period <= period + 6'd1;
            if (period + 6'd1 == fill) begin
              phase <= FE_FLUSH;
            end
          end
        end

        FE_FLUSH: begin
          if (out_count == fill) begin
            phase <= FE_IDLE;
            done <= 1'b1;
          end
        end

        default: begin
          phase <= FE_IDLE;
        end
      endcase

      if (final_now) begin
        out_count <= out_count + 6'd1;
      end
    end
  end

  // COEFFICIENT READS
  // k[m] is read as the step is requested and is in coef_rdata two cycles later, in FE_NORMALIZE.
  assign coef_read = step && (phase == FE_IDLE);
  assign coef_addr = {gate, 3'(step_order - 4'd1)};

  always_ff @(posedge clk) begin
    if (phase == FE_NORMALIZE) begin
      k_i <= coef_rdata[29:16];
      k_q <= coef_rdata[13:0];
    end
  end

  // COEFFICIENT BANK
  // Each entry has its own clock gate, since an entry loads at most once per order.
  logic signed [15:0] write_result_i [MAC_LANES];
  logic signed [15:0] write_result_q [MAC_LANES];

  always_comb begin
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      write_result_i[lane] = lane_result_i[lane][28:13];
      write_result_q[lane] = lane_result_q[lane][28:13];
    end
  end

  for (genvar entry = 0; entry < 8; entry++) begin : g_bank
    logic               entry_load;
    logic               entry_clock;
    logic signed [15:0] entry_next_i;
    logic signed [15:0] entry_next_q;

    always_comb begin
      entry_load = 1'b0;
      entry_next_i = '0;
      entry_next_q = '0;
      if (clear) begin
        entry_load = 1'b1;
      end
      if (phase == FE_NORMALIZE && order == 4'd1 && entry == 0) begin
        entry_load = 1'b1;
        entry_next_i = 16'(signed'(coef_rdata[29:16]));
        entry_next_q = 16'(signed'(coef_rdata[13:0]));
      end
      if (phase == FE_LAUNCH && slot == '0 && order == 4'(entry + 1)) begin
        entry_load = 1'b1;
        entry_next_i = newest_coef_i;
        entry_next_q = newest_coef_q;
      end
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        if (tag_kind[2] == KIND_STEP && tag_valid[2][lane] && tag_dest[2][lane] == 3'(entry + 1)) begin
          entry_load = 1'b1;
          entry_next_i = write_result_i[lane];
          entry_next_q = write_result_q[lane];
        end
      end
    end

    clock_gate u_gate (
      .clk     (clk),
      .enable  (entry_load),
      .scan_en (scan_en),
      .gclk    (entry_clock)
    );

    logic signed [15:0] entry_i;
    logic signed [15:0] entry_q;

    always_ff @(posedge entry_clock) begin
      entry_i <= entry_next_i;
      entry_q <= entry_next_q;
    end

    assign a_i[entry] = entry_i;
    assign a_q[entry] = entry_q;
  end

  // SAMPLE HISTORY
  logic history_shift;
  logic history_clock;

  assign history_shift = period_end;

  clock_gate u_history_gate (
    .clk     (clk),
    .enable  (history_load | history_shift),
    .scan_en (scan_en),
    .gclk    (history_clock)
  );

  always_ff @(posedge history_clock) begin
    if (history_load) begin
      newest_i <= history_i;
      newest_q <= history_q;
      history_reg_i[0] <= newest_i;
      history_reg_q[0] <= newest_q;
    end else begin
      history_reg_i[0] <= newest_operand_i;
      history_reg_q[0] <= newest_operand_q;
    end
    for (int h = 1; h < 7; h++) begin
      history_reg_i[h] <= history_reg_i[h-1];
      history_reg_q[h] <= history_reg_q[h-1];
    end
  end

  // ACCUMULATION
  logic signed [37:0] contribution_i;
  logic signed [37:0] contribution_q;
  logic signed [37:0] base_i;
  logic signed [37:0] base_q;

  always_comb begin
    contribution_i = '0;
    contribution_q = '0;
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      contribution_i = contribution_i + 38'(signed'(lane_result_i[lane]));
      contribution_q = contribution_q + 38'(signed'(lane_result_q[lane]));
    end
    base_i = tag_first[2] ? 38'(round_constant) : accumulator_i;
    base_q = tag_first[2] ? 38'(round_constant) : accumulator_q;
  end

  always_ff @(posedge clk) begin
    if (tag_kind[2] == KIND_PREDICT) begin
      if (tag_last[2]) begin
        sum_i <= base_i + contribution_i;
        sum_q <= base_q + contribution_q;
      end else begin
        accumulator_i <= base_i + contribution_i;
        accumulator_q <= base_q + contribution_q;
      end
    end
    if (final_now) begin
      last_operand_i <= rounded_i;
      last_operand_q <= rounded_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      final_now <= 1'b0;
      pred_write <= 1'b0;
      pred_index <= '0;
    end else begin
      final_now <= (tag_kind[2] == KIND_PREDICT) && tag_last[2];
      pred_write <= final_now;
      if (final_now) begin
        pred_index <= out_count[4:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (final_now) begin
      pred_data <= {prediction_i, prediction_q};
    end
  end

endmodule
