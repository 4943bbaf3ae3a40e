// Squared magnitude of a bin and its 16-bit base-2 logarithm, less the line's offset.
module log_power (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [23:0] in_i,
  input  logic [23:0] in_q,
  input  logic        in_last,
  input  logic [15:0] log_offset,

  output logic        out_valid,
  output logic [15:0] out_value,
  output logic        out_last
);

  logic [3:0]         valid;
  logic [3:0]         last;

  logic signed [11:0] high_i;
  logic signed [11:0] high_q;
  logic [11:0]        low_i;
  logic [11:0]        low_q;
  logic [23:0]        square_high_i;
  logic [23:0]        square_high_q;
  logic signed [24:0] cross_i;
  logic signed [24:0] cross_q;
  logic [23:0]        square_low_i;
  logic [23:0]        square_low_q;

  logic [24:0]        high_sum;
  logic signed [25:0] cross_sum;
  logic [24:0]        low_sum;
  logic signed [50:0] power_sum;
  logic [48:0]        power;
  logic [48:0]        power_held;
  logic [5:0]         leading_one;
  logic [5:0]         leading_one_q;
  logic               nonzero_q;
  logic [48:0]        normalized;
  logic [15:0]        value;

  // SPLIT SQUARES
  // x^2 = h^2 2^24 + h l 2^13 + l^2 with x = 4096 h + l, h signed, l unsigned
  assign high_i = in_i[23:12];
  assign high_q = in_q[23:12];
  assign low_i  = in_i[11:0];
  assign low_q  = in_q[11:0];

  always_ff @(posedge clk) begin
    square_high_i <= high_i * high_i;
    square_high_q <= high_q * high_q;
    cross_i       <= high_i * $signed({1'b0, low_i});
    cross_q       <= high_q * $signed({1'b0, low_q});
    square_low_i  <= low_i * low_i;
    square_low_q  <= low_q * low_q;
  end

  // POWER
  assign high_sum  = square_high_i + square_high_q;
  assign cross_sum = cross_i + cross_q;
  assign low_sum   = square_low_i + square_low_q;
  assign power_sum = $signed({2'd0, high_sum, 24'd0}) + $signed({{12{cross_sum[25]}}, cross_sum, 13'd0}) + $signed({26'd0, low_sum});

  always_ff @(posedge clk) begin
    power <= power_sum[48:0];
  end

  // LEADING ONE
  always_comb begin
    leading_one = '0;
    for (int bit_index = 0; bit_index < 49; bit_index++) begin
      if (power[bit_index]) begin
        leading_one = 6'(bit_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    power_held    <= power;
    leading_one_q <= leading_one;
    nonzero_q     <= |power;
  end

  // VALUE
  // The ten bits below the leading one, padded with zeros when the power is small
  assign normalized = power_held << (6'd48 - leading_one_q);
  assign value      = nonzero_q ? {leading_one_q, normalized[47:38]} : 16'd0;

  always_ff @(posedge clk) begin
    out_value <= (value > log_offset) ? value - log_offset : 16'd0;
  end

  // VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    last <= {last[2:0], in_last};
  end

  assign out_valid = valid[3];
  assign out_last  = last[3];

endmodule
