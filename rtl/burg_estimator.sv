// Order-8 Burg lattice estimator of one gate, from its 32 pre-gap samples to its staged predictions.
module burg_estimator #(
  parameter int MAC_LANES = 2   // 1 or 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  // JOB
  input  logic        start,
  input  logic [4:0]  gate,
  input  logic [5:0]  fill,
  output logic        busy,
  // PRE-GAP SAMPLES
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  output logic        sample_ready,
  // STAGED PREDICTIONS
  output logic        staged,
  input  logic        commit,
  output logic        pred_valid,
  output logic [31:0] pred_data,
  output logic        pred_last,
  input  logic        pred_ready,
  // COEFFICIENT MEMORY
  output logic        coef_enable,
  output logic        coef_write,
  output logic [7:0]  coef_addr,
  output logic [31:0] coef_wdata,
  output logic [31:0] coef_wmask,
  input  logic [31:0] coef_rdata,
  // ERROR MEMORY
  output logic        err_a_enable,
  output logic        err_a_write,
  output logic [7:0]  err_a_addr,
  output logic [31:0] err_a_wdata,
  output logic [31:0] err_a_wmask,
  input  logic [31:0] err_a_rdata,
  output logic        err_b_enable,
  output logic        err_b_write,
  output logic [7:0]  err_b_addr,
  output logic [31:0] err_b_wdata,
  output logic [31:0] err_b_wmask,
  input  logic [31:0] err_b_rdata
);

  typedef enum logic [2:0] {
    OP_NONE,
    OP_UPDATE_F,
    OP_UPDATE_B,
    OP_SUM_C,
    OP_SUM_D,
    OP_RECIP
  } op_t;

  typedef enum logic [2:0] {
    PH_IDLE,
    PH_STREAM,
    PH_DRAIN,
    PH_TURN,
    PH_PASS,
    PH_FIT,
    PH_STAGED,
    PH_COMMIT
  } phase_t;

  // With one lane every pair of operations takes two cycles on lane 0.
  localparam int BACK_LANE = MAC_LANES - 1;
  localparam int STEP_CYCLES = 4 / MAC_LANES;     // cycles per error pair
  localparam int UPDATE_CYCLES = 2 / MAC_LANES;   // of which the update takes the first
  localparam int READ_SLOT = STEP_CYCLES - 2;     // read of the next pair, two cycles ahead

  // error memory areas of 32 words
  localparam logic [2:0] AREA_SAMPLES = 3'd0;
  localparam logic [2:0] AREA_PREDICTIONS = 3'd1;
  localparam logic [2:0] AREA_FORWARD_ODD = 3'd2;
  localparam logic [2:0] AREA_BACKWARD_ODD = 3'd3;
  localparam logic [2:0] AREA_FORWARD_EVEN = 3'd4;
  localparam logic [2:0] AREA_BACKWARD_EVEN = 3'd5;

  // FUNCTIONS
  function automatic logic signed [13:0] round14(input logic signed [15:0] value);
    logic signed [14:0] rounded;
    rounded = 15'($signed(value[15:2])) + 15'(value[1]);
    if (rounded > 15'sd8191) begin
      return 14'sd8191;
    end
    return rounded[13:0];
  endfunction

  // bits 28:13 of an update result, limited to 16 bits
  function automatic logic signed [15:0] saturate_update(input logic signed [31:0] wide);
    if (wide[31:28] == 4'b0000 || wide[31:28] == 4'b1111) begin
      return wide[28:13];
    end
    return wide[31] ? 16'sh8000 : 16'sh7fff;
  endfunction

  function automatic logic [2:0] forward_area(input logic [3:0] errors_order);
    if (errors_order == '0) begin
      return AREA_SAMPLES;
    end
    return errors_order[0] ? AREA_FORWARD_ODD : AREA_FORWARD_EVEN;
  endfunction

  function automatic logic [2:0] backward_area(input logic [3:0] errors_order);
    if (errors_order == '0) begin
      return AREA_SAMPLES;
    end
    return errors_order[0] ? AREA_BACKWARD_ODD : AREA_BACKWARD_EVEN;
  endfunction

  // STATE
  phase_t             phase;
  logic [4:0]         job_gate;
  logic [5:0]         job_fill;
  logic [3:0]         order;          // errors of this order are streamed or updated; its k is found in the turnaround
  logic [5:0]         sample_count;
  logic [4:0]         pair;           // n of the error pair in update
  logic [1:0]         slot;
  logic [1:0]         turn_count;     // cycles since the reciprocal finished
  logic               turn_start;
  logic               fit_first;      // first cycle of PH_FIT, when k[8] is written
  logic               final_step;     // step-up of order 8 may read k[8]
  logic               extrapolator_step;

  logic               sum_ready;
  logic               sum_half;
  logic               sum_last;
  logic signed [13:0] sum_f_i;        // r14 of f[n] and b[n-1] for the next sums
  logic signed [13:0] sum_f_q;
  logic signed [13:0] sum_b_i;
  logic signed [13:0] sum_b_q;
  logic signed [13:0] held_b_i;       // r14 of the newest b
  logic signed [13:0] held_b_q;

  logic signed [35:0] correlation_i;
  logic signed [35:0] correlation_q;
  logic        [35:0] energy;

  logic [31:0]        write_f_data;
  logic [31:0]        write_b_data;
  logic [4:0]         write_f_index;
  logic [4:0]         write_b_index;
  logic               write_f_pending;
  logic               write_b_pending;

  logic signed [13:0] k_i;
  logic signed [13:0] k_q;
  logic               k_write;
  logic [31:0]        k_write_data;
  logic [7:0]         k_write_addr;

  op_t                tag_op [3][MAC_LANES];
  logic               tag_last [3][MAC_LANES];
  logic [4:0]         tag_index [3][MAC_LANES];

  // LANES
  logic [MAC_LANES-1:0][3:0][15:0] lane_x;
  logic [MAC_LANES-1:0][3:0][13:0] lane_y;
  logic [MAC_LANES-1:0][15:0]      lane_addend_i;
  logic [MAC_LANES-1:0][15:0]      lane_addend_q;
  logic [MAC_LANES-1:0]            lane_addend_enable;
  logic [MAC_LANES-1:0][31:0]      lane_result_i;
  logic [MAC_LANES-1:0][31:0]      lane_result_q;

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_lane
    logic signed [31:0] result_i;
    logic signed [31:0] result_q;

    mac_lane u_lane (
      .clk           (clk),
      .operand_x     (lane_x[lane]),
      .operand_y     (lane_y[lane]),
      .addend_i      (lane_addend_i[lane]),
      .addend_q      (lane_addend_q[lane]),
      .addend_enable (lane_addend_enable[lane]),
      .result_i      (result_i),
      .result_q      (result_q)
    );

    assign lane_result_i[lane] = result_i;
    assign lane_result_q[lane] = result_q;
  end

  // RECIPROCAL
  logic        recip_done;
  logic [14:0] recip_quotient;
  logic [12:0] recip_magnitude_i;
  logic [12:0] recip_magnitude_q;
  logic        recip_negative_i;
  logic        recip_negative_q;
  logic        recip_zero;

  reciprocal u_reciprocal (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (turn_start),
    .correlation_i (correlation_i),
    .correlation_q (correlation_q),
    .energy        (energy),
    .done          (recip_done),
    .quotient      (recip_quotient),
    .magnitude_i   (recip_magnitude_i),
    .magnitude_q   (recip_magnitude_q),
    .negative_i    (recip_negative_i),
    .negative_q    (recip_negative_q),
    .zero_energy   (recip_zero)
  );

  // FORWARD EXTRAPOLATOR
  // Step-up of order m runs in the turnaround after pass m, where the lanes are idle until the
  // reciprocal is done. Order 8 starts the cycle after k[8] is written.
  logic       job_start;
  logic [3:0] extrapolator_order;

  assign job_start = (phase == PH_IDLE) && start;
  assign extrapolator_step = (turn_start && order != '0) || final_step;
  assign extrapolator_order = final_step ? 4'd8 : order;

  logic                            sample_take;
  logic signed [13:0]              sample_round_i;
  logic signed [13:0]              sample_round_q;
  logic                            extrapolator_done;
  logic                            extrapolator_coef_read;
  logic [7:0]                      extrapolator_coef_addr;
  logic                            extrapolator_lanes;
  logic [MAC_LANES-1:0][3:0][15:0] extrapolator_x;
  logic [MAC_LANES-1:0][3:0][13:0] extrapolator_y;
  logic [MAC_LANES-1:0][15:0]      extrapolator_addend_i;
  logic [MAC_LANES-1:0][15:0]      extrapolator_addend_q;
  logic [MAC_LANES-1:0]            extrapolator_addend_enable;
  logic                            prediction_write;
  logic [4:0]                      prediction_index;
  logic [31:0]                     prediction_data;

  assign sample_round_i = round14(sample_data[31:16]);
  assign sample_round_q = round14(sample_data[15:0]);

  forward_extrapolator #(
    .MAC_LANES (MAC_LANES)
  ) u_extrapolator (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .clear              (job_start),
    .step               (extrapolator_step),
    .step_order         (extrapolator_order),
    .gate               (job_gate),
    .fill               (job_fill),
    .done               (extrapolator_done),
    .history_load       (sample_take),
    .history_i          (sample_round_i),
    .history_q          (sample_round_q),
    .coef_read          (extrapolator_coef_read),
    .coef_addr          (extrapolator_coef_addr),
    .coef_rdata         (coef_rdata),
    .lanes_active       (extrapolator_lanes),
    .lane_x             (extrapolator_x),
    .lane_y             (extrapolator_y),
    .lane_addend_i      (extrapolator_addend_i),
    .lane_addend_q      (extrapolator_addend_q),
    .lane_addend_enable (extrapolator_addend_enable),
    .lane_result_i      (lane_result_i),
    .lane_result_q      (lane_result_q),
    .pred_write         (prediction_write),
    .pred_index         (prediction_index),
    .pred_data          (prediction_data)
  );

  // LAUNCH
  logic update_busy;
  logic sum_launch;
  logic sum_c_launch;
  logic sum_d_launch;
  op_t  launch_op [MAC_LANES];
  logic launch_last [MAC_LANES];
  logic [4:0] launch_index [MAC_LANES];

  always_comb begin
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      launch_op[lane] = OP_NONE;
      launch_last[lane] = 1'b0;
      launch_index[lane] = pair;
    end

    update_busy = (phase == PH_PASS) && (slot < 2'(UPDATE_CYCLES));
    sum_launch = sum_ready && !update_busy;
    sum_c_launch = sum_launch && (MAC_LANES == 2 || !sum_half);
    sum_d_launch = sum_launch && (MAC_LANES == 2 || sum_half);

    if (phase == PH_PASS && slot == 2'd0) begin
      launch_op[0] = OP_UPDATE_F;
    end
    if (phase == PH_PASS && slot == 2'(UPDATE_CYCLES - 1)) begin
      launch_op[BACK_LANE] = OP_UPDATE_B;
    end
    if (sum_c_launch) begin
      launch_op[0] = OP_SUM_C;
    end
    if (sum_d_launch) begin
      launch_op[BACK_LANE] = OP_SUM_D;
      launch_last[BACK_LANE] = sum_last;
    end
    if (phase == PH_TURN && recip_done) begin
      launch_op[0] = OP_RECIP;
    end
  end

  // LANE OPERANDS
  logic signed [15:0] read_f_i;
  logic signed [15:0] read_f_q;
  logic signed [15:0] read_b_i;
  logic signed [15:0] read_b_q;
  logic signed [15:0] wide_f_i;
  logic signed [15:0] wide_f_q;
  logic signed [15:0] wide_b_i;
  logic signed [15:0] wide_b_q;

  assign read_f_i = err_a_rdata[31:16];
  assign read_f_q = err_a_rdata[15:0];
  assign read_b_i = err_b_rdata[31:16];
  assign read_b_q = err_b_rdata[15:0];
  assign wide_f_i = 16'(sum_f_i);
  assign wide_f_q = 16'(sum_f_q);
  assign wide_b_i = 16'(sum_b_i);
  assign wide_b_q = 16'(sum_b_q);

  always_comb begin
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      lane_x[lane] = '0;
      lane_y[lane] = '0;
      lane_addend_i[lane] = '0;
      lane_addend_q[lane] = '0;
      lane_addend_enable[lane] = 1'b0;

      case (launch_op[lane])
        // k * b[n-1], added to f[n]
        OP_UPDATE_F: begin
          lane_x[lane][0] = read_b_i;
          lane_y[lane][0] = k_i;
          lane_x[lane][1] = read_b_q;
          lane_y[lane][1] = -k_q;
          lane_x[lane][2] = read_b_i;
          lane_y[lane][2] = k_q;
          lane_x[lane][3] = read_b_q;
          lane_y[lane][3] = k_i;
          lane_addend_i[lane] = read_f_i;
          lane_addend_q[lane] = read_f_q;
          lane_addend_enable[lane] = 1'b1;
        end

        // conj(k) * f[n], added to b[n-1]
        OP_UPDATE_B: begin
          lane_x[lane][0] = read_f_i;
          lane_y[lane][0] = k_i;
          lane_x[lane][1] = read_f_q;
          lane_y[lane][1] = k_q;
          lane_x[lane][2] = read_f_q;
          lane_y[lane][2] = k_i;
          lane_x[lane][3] = read_f_i;
          lane_y[lane][3] = -k_q;
          lane_addend_i[lane] = read_b_i;
          lane_addend_q[lane] = read_b_q;
          lane_addend_enable[lane] = 1'b1;
        end

        // f[n] * conj(b[n-1]), negated on the wide side where -8192 can occur
        OP_SUM_C: begin
          lane_x[lane][0] = wide_f_i;
          lane_y[lane][0] = sum_b_i;
          lane_x[lane][1] = wide_f_q;
          lane_y[lane][1] = sum_b_q;
          lane_x[lane][2] = wide_f_q;
          lane_y[lane][2] = sum_b_i;
          lane_x[lane][3] = -wide_f_i;
          lane_y[lane][3] = sum_b_q;
        end

        // |f[n]|^2 and |b[n-1]|^2
        OP_SUM_D: begin
          lane_x[lane][0] = wide_f_i;
          lane_y[lane][0] = sum_f_i;
          lane_x[lane][1] = wide_f_q;
          lane_y[lane][1] = sum_f_q;
          lane_x[lane][2] = wide_b_i;
          lane_y[lane][2] = sum_b_i;
          lane_x[lane][3] = wide_b_q;
          lane_y[lane][3] = sum_b_q;
        end

        // |c14| * R for both parts
        OP_RECIP: begin
          lane_x[lane][0] = {1'b0, recip_quotient};
          lane_y[lane][0] = {1'b0, recip_magnitude_i};
          lane_x[lane][2] = {1'b0, recip_quotient};
          lane_y[lane][2] = {1'b0, recip_magnitude_q};
        end

        default: begin
        end
      endcase

      if (extrapolator_lanes) begin
        lane_x[lane] = extrapolator_x[lane];
        lane_y[lane] = extrapolator_y[lane];
        lane_addend_i[lane] = extrapolator_addend_i[lane];
        lane_addend_q[lane] = extrapolator_addend_q[lane];
        lane_addend_enable[lane] = extrapolator_addend_enable[lane];
      end
    end
  end

  // OPERATION TAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < 3; stage++) begin
        for (int lane = 0; lane < MAC_LANES; lane++) begin
          tag_op[stage][lane] <= OP_NONE;
          tag_last[stage][lane] <= 1'b0;
          tag_index[stage][lane] <= '0;
        end
      end
    end else begin
      for (int lane = 0; lane < MAC_LANES; lane++) begin
        tag_op[0][lane] <= launch_op[lane];
        tag_last[0][lane] <= launch_last[lane];
        tag_index[0][lane] <= launch_index[lane];
        for (int stage = 1; stage < 3; stage++) begin
          tag_op[stage][lane] <= tag_op[stage-1][lane];
          tag_last[stage][lane] <= tag_last[stage-1][lane];
          tag_index[stage][lane] <= tag_index[stage-1][lane];
        end
      end
    end
  end

  // RESULTS
  logic               done_update_f;
  logic               done_update_b;
  logic               done_sum_c;
  logic               done_sum_d;
  logic               done_recip;
  logic signed [15:0] new_f_i;
  logic signed [15:0] new_f_q;
  logic signed [15:0] new_b_i;
  logic signed [15:0] new_b_q;
  logic signed [13:0] k_magnitude_i;
  logic signed [13:0] k_magnitude_q;
  logic signed [13:0] k_next_i;
  logic signed [13:0] k_next_q;

  assign done_update_f = (tag_op[2][0] == OP_UPDATE_F);
  assign done_update_b = (tag_op[2][BACK_LANE] == OP_UPDATE_B);
  assign done_sum_c = (tag_op[2][0] == OP_SUM_C);
  assign done_sum_d = (tag_op[2][BACK_LANE] == OP_SUM_D);
  assign done_recip = (tag_op[2][0] == OP_RECIP);

  assign new_f_i = saturate_update(lane_result_i[0]);
  assign new_f_q = saturate_update(lane_result_q[0]);
  assign new_b_i = saturate_update(lane_result_i[BACK_LANE]);
  assign new_b_q = saturate_update(lane_result_q[BACK_LANE]);

  // k = -sign(c) * min(|c14| * R >> 13, 8191)
  always_comb begin
    k_magnitude_i = (lane_result_i[0][31:13] > 19'd8191) ? 14'sd8191 : $signed(lane_result_i[0][26:13]);
    k_magnitude_q = (lane_result_q[0][31:13] > 19'd8191) ? 14'sd8191 : $signed(lane_result_q[0][26:13]);
    k_next_i = recip_negative_i ? k_magnitude_i : -k_magnitude_i;
    k_next_q = recip_negative_q ? k_magnitude_q : -k_magnitude_q;
    if (recip_zero) begin
      k_next_i = '0;
      k_next_q = '0;
    end
  end

  // ERROR MEMORY PORTS
  logic       read_now;
  logic [4:0] read_pair;
  logic       write_f_now;
  logic       write_b_now;
  logic       commit_read;
  logic [5:0] commit_read_count;

  always_comb begin
    read_now = 1'b0;
    read_pair = pair + 5'd1;
    if (phase == PH_PASS && slot == 2'(READ_SLOT) && pair != 5'd31) begin
      read_now = 1'b1;
    end
    if (phase == PH_TURN && turn_count == 2'd2 && order != 4'd8) begin
      read_now = 1'b1;
      read_pair = 5'(order);
    end
  end

  assign sample_take = sample_valid && sample_ready;
  assign write_f_now = write_f_pending && !read_now;
  assign write_b_now = write_b_pending && !read_now;

  always_comb begin
    err_a_enable = 1'b0;
    err_a_write = 1'b0;
    err_a_addr = {AREA_SAMPLES, sample_count[4:0]};
    err_a_wdata = sample_data;
    err_a_wmask = '1;
    if (sample_take) begin
      err_a_enable = 1'b1;
      err_a_write = 1'b1;
    end else if (read_now) begin
      err_a_enable = 1'b1;
      err_a_addr = {forward_area(order - 4'd1), read_pair};
    end else if (write_f_now) begin
      err_a_enable = 1'b1;
      err_a_write = 1'b1;
      err_a_addr = {forward_area(order), write_f_index};
      err_a_wdata = write_f_data;
    end else if (prediction_write) begin
      err_a_enable = 1'b1;
      err_a_write = 1'b1;
      err_a_addr = {AREA_PREDICTIONS, prediction_index};
      err_a_wdata = prediction_data;
    end
  end

  always_comb begin
    err_b_enable = 1'b0;
    err_b_write = 1'b0;
    err_b_addr = {AREA_PREDICTIONS, commit_read_count[4:0]};
    err_b_wdata = write_b_data;
    err_b_wmask = '1;
    if (read_now) begin
      err_b_enable = 1'b1;
      err_b_addr = {backward_area(order - 4'd1), read_pair - 5'd1};
    end else if (write_b_now) begin
      err_b_enable = 1'b1;
      err_b_write = 1'b1;
      err_b_addr = {backward_area(order), write_b_index};
    end else if (commit_read) begin
      err_b_enable = 1'b1;
    end
  end

  // COEFFICIENT MEMORY PORT
  always_comb begin
    coef_enable = k_write || extrapolator_coef_read;
    coef_write = k_write;
    coef_addr = k_write ? k_write_addr : extrapolator_coef_addr;
    coef_wdata = k_write_data;
    coef_wmask = '1;
  end

  // LATTICE CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PH_IDLE;
      job_gate <= '0;
      job_fill <= '0;
      order <= '0;
      sample_count <= '0;
      pair <= '0;
      slot <= '0;
      turn_count <= '0;
      turn_start <= 1'b0;
      fit_first <= 1'b0;
      final_step <= 1'b0;
      sum_ready <= 1'b0;
      sum_half <= 1'b0;
      sum_last <= 1'b0;
      write_f_pending <= 1'b0;
      write_b_pending <= 1'b0;
      k_write <= 1'b0;
    end else begin
      turn_start <= 1'b0;
      fit_first <= 1'b0;
      final_step <= fit_first;
      k_write <= 1'b0;

      // sums are taken in one cycle with two lanes, in two with one
      if (sum_d_launch) begin
        sum_ready <= 1'b0;
        sum_half <= 1'b0;
      end else if (sum_c_launch) begin
        sum_half <= 1'b1;
      end

      if (write_f_now) begin
        write_f_pending <= 1'b0;
      end
      if (write_b_now) begin
        write_b_pending <= 1'b0;
      end

      if (done_update_f) begin
        write_f_pending <= 1'b1;
      end
      if (done_update_b) begin
        write_b_pending <= 1'b1;
        if (tag_index[2][BACK_LANE] != 5'(order)) begin
          sum_ready <= 1'b1;
          sum_last <= (tag_index[2][BACK_LANE] == 5'd31);
        end
      end
      if (done_sum_d && tag_last[2][BACK_LANE]) begin
        turn_start <= 1'b1;
      end
      if (done_recip) begin
        k_write <= 1'b1;
      end

      case (phase)
        PH_IDLE: begin
          if (start) begin
            phase <= PH_STREAM;
            job_gate <= gate;
            job_fill <= (fill > 6'd32) ? 6'd32 : fill;
            order <= '0;
            sample_count <= '0;
          end
        end

        PH_STREAM: begin
          if (sample_take) begin
            sample_count <= sample_count + 6'd1;
            if (sample_count != '0) begin
              sum_ready <= 1'b1;
              sum_last <= (sample_count == 6'd31);
            end
            if (sample_count == 6'd31) begin
              phase <= PH_DRAIN;
            end
          end
        end

        PH_DRAIN: begin
          if (turn_start) begin
            phase <= PH_TURN;
            order <= order + 4'd1;
            turn_count <= '0;
          end
        end

        PH_TURN: begin
          if (recip_done) begin
            turn_count <= 2'd1;
          end else if (turn_count != '0) begin
            turn_count <= turn_count + 2'd1;
          end
          if (turn_count == 2'd3) begin
            turn_count <= '0;
            if (order == 4'd8) begin
              phase <= PH_FIT;
              fit_first <= 1'b1;
            end else begin
              phase <= PH_PASS;
              pair <= 5'(order);
              slot <= '0;
            end
          end
        end

        PH_PASS: begin
          slot <= slot + 2'd1;
          if (slot == 2'(STEP_CYCLES - 1)) begin
            slot <= '0;
            pair <= pair + 5'd1;
            if (pair == 5'd31) begin
              phase <= PH_DRAIN;
            end
          end
        end

        PH_FIT: begin
          if (extrapolator_done) begin
            phase <= PH_STAGED;
          end
        end

        PH_STAGED: begin
          if (commit) begin
            phase <= (job_fill == '0) ? PH_IDLE : PH_COMMIT;
          end
        end

        PH_COMMIT: begin
          if (pred_valid && pred_ready && pred_last) begin
            phase <= PH_IDLE;
          end
        end

        default: begin
          phase <= PH_IDLE;
        end
      endcase
    end
  end

  // SUMS AND ERROR WRITES
  always_ff @(posedge clk) begin
    if (sample_take) begin
      sum_f_i <= sample_round_i;
      sum_f_q <= sample_round_q;
      sum_b_i <= held_b_i;
      sum_b_q <= held_b_q;
      held_b_i <= sample_round_i;
      held_b_q <= sample_round_q;
    end

    if (done_update_f) begin
      write_f_data <= {new_f_i, new_f_q};
      write_f_index <= tag_index[2][0];
      sum_f_i <= round14(new_f_i);
      sum_f_q <= round14(new_f_q);
    end

    if (done_update_b) begin
      write_b_data <= {new_b_i, new_b_q};
      write_b_index <= tag_index[2][BACK_LANE];
      sum_b_i <= held_b_i;
      sum_b_q <= held_b_q;
      held_b_i <= round14(new_b_i);
      held_b_q <= round14(new_b_q);
    end

    if (done_recip) begin
      k_i <= k_next_i;
      k_q <= k_next_q;
      k_write_data <= {{2{k_next_i[13]}}, k_next_i, {2{k_next_q[13]}}, k_next_q};
      k_write_addr <= {job_gate, order[2:0] - 3'd1};
    end
  end

  // ACCUMULATORS
  always_ff @(posedge clk) begin
    if (turn_start || job_start) begin
      correlation_i <= '0;
      correlation_q <= '0;
      energy <= '0;
    end else begin
      if (done_sum_c) begin
        correlation_i <= correlation_i + 36'(signed'(lane_result_i[0]));
        correlation_q <= correlation_q + 36'(signed'(lane_result_q[0]));
      end
      if (done_sum_d) begin
        energy <= energy + 36'(lane_result_i[BACK_LANE]) + 36'(lane_result_q[BACK_LANE]);
      end
    end
  end

  // COMMIT STREAM
  // Four-entry buffer, so that two reads in flight are never lost when pred_ready drops.
  logic [31:0] buffer_data [4];
  logic [1:0]  buffer_head;
  logic [1:0]  buffer_tail;
  logic [2:0]  buffer_count;
  logic [1:0]  read_in_flight;
  logic [5:0]  commit_out_count;
  logic        buffer_pop;
  logic        buffer_push;

  assign commit_read = (phase == PH_COMMIT)
                    && (commit_read_count < job_fill)
                    && (3'(buffer_count) + 3'(read_in_flight[0]) + 3'(read_in_flight[1]) < 3'd4);
  assign buffer_push = read_in_flight[1];
  assign buffer_pop = pred_valid && pred_ready;

  assign pred_valid = (buffer_count != '0);
  assign pred_data = buffer_data[buffer_head];
  assign pred_last = pred_valid && (commit_out_count == job_fill - 6'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      read_in_flight <= '0;
      commit_read_count <= '0;
      commit_out_count <= '0;
    end else begin
      read_in_flight <= {read_in_flight[0], commit_read};
      if (commit_read) begin
        commit_read_count <= commit_read_count + 6'd1;
      end
      if (buffer_push) begin
        buffer_tail <= buffer_tail + 2'd1;
      end
      if (buffer_pop) begin
        buffer_head <= buffer_head + 2'd1;
        commit_out_count <= commit_out_count + 6'd1;
      end
      buffer_count <= buffer_count + 3'(buffer_push) - 3'(buffer_pop);
      if (phase == PH_STAGED) begin
        commit_read_count <= '0;
        commit_out_count <= '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer_data[buffer_tail] <= err_b_rdata;
    end
  end

  // STATUS
  assign busy = (phase != PH_IDLE);
  assign staged = (phase == PH_STAGED);
  assign sample_ready = (phase == PH_STREAM) && (MAC_LANES == 2 || !sum_ready || sum_half);

endmodule
