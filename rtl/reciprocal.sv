// Normalization of the lattice sums and the truncated reciprocal of the energy.
module reciprocal (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               start,
  input  logic signed [35:0] correlation_i,
  input  logic signed [35:0] correlation_q,
  input  logic        [35:0] energy,
  output logic               done,
  output logic        [14:0] quotient,         // floor(2^28 / d15)
  output logic        [12:0] magnitude_i,      // magnitude of c14
  output logic        [12:0] magnitude_q,
  output logic               negative_i,
  output logic               negative_q,
  output logic               zero_energy
);

  logic        coarse_valid;
  logic        dividing;
  logic [2:0]  iteration;

  logic [33:0] energy_coarse;
  logic [33:0] correlation_coarse_i;
  logic [33:0] correlation_coarse_q;

  logic [15:0] divisor;
  logic [15:0] remainder;           // below the divisor

  // COARSE NORMALIZATION
  // Shifts of 32, 16 and 8 here and of 4, 2 and 1 in the next cycle keep each cycle to three zero tests.
  logic [33:0] energy_step_32;
  logic [33:0] energy_step_16;
  logic [33:0] energy_step_8;
  logic [5:3]  coarse_shift;
  logic [33:0] absolute_i;
  logic [33:0] absolute_q;

  always_comb begin
    absolute_i = correlation_i[35] ? 34'(-correlation_i) : correlation_i[33:0];
    absolute_q = correlation_q[35] ? 34'(-correlation_q) : correlation_q[33:0];

    coarse_shift[5] = (energy[33:2] == '0);
    energy_step_32 = coarse_shift[5] ? (energy[33:0] << 32) : energy[33:0];
    coarse_shift[4] = (energy_step_32[33:18] == '0);
    energy_step_16 = coarse_shift[4] ? (energy_step_32 << 16) : energy_step_32;
    coarse_shift[3] = (energy_step_16[33:26] == '0);
    energy_step_8 = coarse_shift[3] ? (energy_step_16 << 8) : energy_step_16;
  end

  always_ff @(posedge clk) begin
    if (start) begin
      energy_coarse <= energy_step_8;
      correlation_coarse_i <= absolute_i << {coarse_shift, 3'b000};
      correlation_coarse_q <= absolute_q << {coarse_shift, 3'b000};
      negative_i <= correlation_i[35];
      negative_q <= correlation_q[35];
      zero_energy <= (energy == '0);
    end
  end

  // FINE NORMALIZATION
  logic [33:0] energy_step_4;
  logic [33:0] energy_step_2;
  logic [33:0] energy_normalized;
  logic [2:0]  fine_shift;
  logic [33:0] correlation_fine_i;
  logic [33:0] correlation_fine_q;

  always_comb begin
    fine_shift[2] = (energy_coarse[33:30] == '0);
    energy_step_4 = fine_shift[2] ? (energy_coarse << 4) : energy_coarse;
    fine_shift[1] = (energy_step_4[33:32] == '0);
    energy_step_2 = fine_shift[1] ? (energy_step_4 << 2) : energy_step_4;
    fine_shift[0] = !energy_step_2[33];
    energy_normalized = fine_shift[0] ? (energy_step_2 << 1) : energy_step_2;
    correlation_fine_i = correlation_coarse_i << fine_shift;
    correlation_fine_q = correlation_coarse_q << fine_shift;
  end

  // DIVISION
  // Radix-4 restoring division of 2^28 by a divisor of 2^14 to 2^15. Quotient bit 14 is set only
  // for a divisor of exactly 2^14, that is for a normalized energy of exactly 2^33, so it is decided
  // with the divisor and the remaining 14 bits take seven cycles.
  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      divisor <= 16'(energy_normalized[33:19]) + 16'(energy_normalized[18:0] != '0);
      magnitude_i <= correlation_fine_i[32:20];
      magnitude_q <= correlation_fine_q[32:20];
    end
  end

  // 4r is compared with d, 2d and 3d at once
  logic [17:0] remainder_times_4;
  logic [18:0] minus_once;
  logic [18:0] minus_twice;
  logic [18:0] minus_thrice;
  logic        bit_high;
  logic        bit_low;
  logic [15:0] remainder_next;

  always_comb begin
    remainder_times_4 = {remainder, 2'b00};
    minus_once = 19'(remainder_times_4) - 19'(divisor);
    minus_twice = 19'(remainder_times_4) - {2'b00, divisor, 1'b0};
    minus_thrice = 19'(remainder_times_4) - {2'b00, divisor, 1'b0} - 19'(divisor);
    bit_high = !minus_twice[18];
    bit_low = bit_high ? !minus_thrice[18] : !minus_once[18];
    case ({bit_high, bit_low})
      2'b00: remainder_next = remainder_times_4[15:0];
      2'b01: remainder_next = minus_once[15:0];
      2'b10: remainder_next = minus_twice[15:0];
      default: remainder_next = minus_thrice[15:0];
    endcase
  end

  always_ff @(posedge clk) begin
    if (coarse_valid) begin
      remainder <= (energy_normalized[32:0] == '0) ? 16'h0000 : 16'h4000;
      quotient <= {14'b0, energy_normalized[32:0] == '0};
    end else if (dividing) begin
      remainder <= remainder_next;
      quotient <= {quotient[12:0], bit_high, bit_low};
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coarse_valid <= 1'b0;
      dividing <= 1'b0;
      iteration <= '0;
      done <= 1'b0;
    end else begin
      coarse_valid <= start;
      done <= dividing && (iteration == 3'd6);
      if (coarse_valid) begin
        dividing <= 1'b1;
        iteration <= '0;
      end else if (dividing) begin
        iteration <= iteration + 3'd1;
        if (iteration == 3'd6) begin
          dividing <= 1'b0;
        end
      end
    end
  end

endmodule
