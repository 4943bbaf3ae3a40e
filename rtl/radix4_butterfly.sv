// Radix-4 butterfly with one twiddle multiply, giving one output point per cycle.
module radix4_butterfly (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        load,
  input  logic [47:0] in_a,          // I in 47:24, Q in 23:0
  input  logic [47:0] in_b,
  input  logic [47:0] in_c,
  input  logic [47:0] in_d,
  input  logic [5:0]  in_base,       // address of output 0
  input  logic [3:0]  in_step,       // twiddle exponent of output 1
  input  logic [1:0]  in_span,       // 0: span 16, 1: span 4, 2: span 1
  input  logic        in_dest,
  input  logic        in_last,
  input  logic [1:0]  in_stage,

  output logic        out_valid,
  output logic [47:0] out_data,
  output logic [5:0]  out_address,
  output logic        out_dest,
  output logic        out_last,
  output logic [1:0]  out_stage
);

  logic signed [23:0] a_i;
  logic signed [23:0] a_q;
  logic signed [23:0] b_i;
  logic signed [23:0] b_q;
  logic signed [23:0] c_i;
  logic signed [23:0] c_q;
  logic signed [23:0] d_i;
  logic signed [23:0] d_q;
  logic [5:0]         base;
  logic [3:0]         step;
  logic [1:0]         span;
  logic               dest;
  logic               last;
  logic [1:0]         stage;
  logic               active;
  logic [1:0]         output_index;

  logic signed [25:0] term_b_i;
  logic signed [25:0] term_b_q;
  logic signed [25:0] term_c_i;
  logic signed [25:0] term_c_q;
  logic signed [25:0] term_d_i;
  logic signed [25:0] term_d_q;
  logic [5:0]         exponent;
  logic [47:0]        twiddle;
  logic [5:0]         address;
  logic [1:0]         mode;

  logic               sum_valid;
  logic signed [25:0] sum_i;
  logic signed [25:0] sum_q;
  logic signed [22:0] sum_both;
  logic [1:0]         sum_mode;
  logic signed [14:0] twiddle_real;
  logic signed [15:0] twiddle_difference;
  logic signed [15:0] twiddle_sum;
  logic [5:0]         sum_address;
  logic               sum_dest;
  logic               sum_last;
  logic [1:0]         sum_stage;

  logic               product_valid;
  logic signed [37:0] product_common;
  logic signed [37:0] product_real;
  logic signed [37:0] product_imag;
  logic signed [25:0] product_sum_i;
  logic signed [25:0] product_sum_q;
  logic [1:0]         product_mode;
  logic [5:0]         product_address;
  logic               product_dest;
  logic               product_last;
  logic [1:0]         product_stage;

  logic signed [38:0] rounded_i;
  logic signed [38:0] rounded_q;
  logic signed [25:0] result_i;
  logic signed [25:0] result_q;

  // QUAD REGISTER
  always_ff @(posedge clk) begin
    if (load) begin
      a_i   <= in_a[47:24];
      a_q   <= in_a[23:0];
      b_i   <= in_b[47:24];
      b_q   <= in_b[23:0];
      c_i   <= in_c[47:24];
      c_q   <= in_c[23:0];
      d_i   <= in_d[47:24];
      d_q   <= in_d[23:0];
      base  <= in_base;
      step  <= in_step;
      span  <= in_span;
      dest  <= in_dest;
      last  <= in_last;
      stage <= in_stage;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active       <= 1'b0;
      output_index <= '0;
    end else if (load) begin
      active       <= 1'b1;
      output_index <= '0;
    end else if (active) begin
      output_index <= output_index + 2'd1;
      if (output_index == 2'd3) begin
        active <= 1'b0;
      end
    end
  end

  // BUTTERFLY SUMS
  // y0 = a + b + c + d, y1 = a - jb - c + jd, y2 = a - b + c - d, y3 = a + jb - c - jd
  always_comb begin
    case (output_index)
      2'd0: begin
        term_b_i = b_i;
        term_b_q = b_q;
        term_d_i = d_i;
        term_d_q = d_q;
      end
      2'd1: begin
        term_b_i = b_q;
        term_b_q = -b_i;
        term_d_i = -d_q;
        term_d_q = d_i;
      end
      2'd2: begin
        term_b_i = -b_i;
        term_b_q = -b_q;
        term_d_i = -d_i;
        term_d_q = -d_q;
      end
      default: begin
        term_b_i = -b_q;
        term_b_q = b_i;
        term_d_i = d_q;
        term_d_q = -d_i;
      end
    endcase
  end

  assign term_c_i = output_index[0] ? -c_i : c_i;
  assign term_c_q = output_index[0] ? -c_q : c_q;

  // Exponent p * step and address base + p * span; the address bits never overlap
  always_comb begin
    case (output_index)
      2'd0:    exponent = 6'd0;
      2'd1:    exponent = {2'd0, step};
      2'd2:    exponent = {1'b0, step, 1'b0};
      default: exponent = {2'd0, step} + {1'b0, step, 1'b0};
    endcase
    case (span)
      2'd0:    address = base | {output_index, 4'd0};
      2'd1:    address = base | {2'd0, output_index, 2'd0};
      default: address = base | {4'd0, output_index};
    endcase
  end

  // W^0 = 1 and W^16 = -j need no multiply. Mode 1 passes y and mode 2 turns it by -j.
  always_comb begin
    if (exponent == 6'd0) begin
      mode = 2'd1;
    end else if (exponent == 6'd16) begin
      mode = 2'd2;
    end else begin
      mode = 2'd0;
    end
  end

  twiddle_rom u_twiddle_rom (
    .index   (exponent),
    .twiddle (twiddle)
  );

  always_ff @(posedge clk) begin
    sum_i              <= a_i + term_b_i + term_c_i + term_d_i;
    sum_q              <= a_q + term_b_q + term_c_q + term_d_q;
    sum_both           <= a_i + a_q + term_b_i + term_b_q + term_c_i + term_c_q + term_d_i + term_d_q;
    sum_mode           <= mode;
    twiddle_real       <= twiddle[46:32];
    twiddle_difference <= twiddle[31:16];
    twiddle_sum        <= twiddle[15:0];
    sum_address        <= address;
    sum_dest           <= dest;
    sum_last           <= last & (output_index == 2'd3);
    sum_stage          <= stage;
  end

  // TWIDDLE PRODUCTS
  // Only the first two stages multiply. Their input is the windowed 17-bit data, so each part
  // of y stays below 2^21 and the sum of both parts below 2^22, and every twiddle that is
  // multiplied has parts below 2^14. Three products give the complex product:
  // I = Wr (yI + yQ) - yQ (Wr + Wi), Q = Wr (yI + yQ) + yI (Wi - Wr).
  always_ff @(posedge clk) begin
    product_common  <= sum_both * twiddle_real;
    product_real    <= $signed(sum_q[21:0]) * twiddle_sum;
    product_imag    <= $signed(sum_i[21:0]) * twiddle_difference;
    product_sum_i   <= sum_i;
    product_sum_q   <= sum_q;
    product_mode    <= sum_mode;
    product_address <= sum_address;
    product_dest    <= sum_dest;
    product_last    <= sum_last;
    product_stage   <= sum_stage;
  end

  // ROUND AND SATURATE
  assign rounded_i = product_common - product_real + 39'sd8192;
  assign rounded_q = product_common + product_imag + 39'sd8192;

  always_comb begin
    case (product_mode)
      2'd1: begin
        result_i = product_sum_i;
        result_q = product_sum_q;
      end
      2'd2: begin
        result_i = product_sum_q;
        result_q = -product_sum_i;
      end
      default: begin
        result_i = $signed(rounded_i[38:14]);
        result_q = $signed(rounded_q[38:14]);
      end
    endcase
  end

  always_ff @(posedge clk) begin
    out_data[47:24] <= saturate(result_i);
    out_data[23:0]  <= saturate(result_q);
    out_address     <= product_address;
    out_dest        <= product_dest;
    out_last        <= product_last;
    out_stage       <= product_stage;
  end

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid     <= 1'b0;
      product_valid <= 1'b0;
      out_valid     <= 1'b0;
    end else begin
      sum_valid     <= active;
      product_valid <= sum_valid;
      out_valid     <= product_valid;
    end
  end

  function automatic logic [23:0] saturate(input logic signed [25:0] value);
    if (value > 26'sd8388607) begin
      return 24'h7fffff;
    end
    if (value < -26'sd8388608) begin
      return 24'h800000;
    end
    return value[23:0];
  endfunction

endmodule
