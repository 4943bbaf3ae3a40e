// Complex multiply lane of four signed 16x14 multipliers, three register stages deep.
module mac_lane (
  input  logic               clk,
  input  logic [3:0][15:0]   operand_x,
  input  logic [3:0][13:0]   operand_y,
  input  logic [15:0]        addend_i,
  input  logic [15:0]        addend_q,
  input  logic               addend_enable,
  output logic signed [31:0] result_i,
  output logic signed [31:0] result_q
);

  logic [3:0][15:0]   x_reg;
  logic [3:0][13:0]   y_reg;
  logic [15:0]        addend_i_reg;
  logic [15:0]        addend_q_reg;
  logic               addend_enable_reg;

  logic signed [29:0] product [4];
  logic [15:0]        addend_i_product;
  logic [15:0]        addend_q_product;
  logic               addend_enable_product;

  logic signed [31:0] addend_term_i;
  logic signed [31:0] addend_term_q;

  // OPERAND REGISTERS
  always_ff @(posedge clk) begin
    x_reg <= operand_x;
    y_reg <= operand_y;
    addend_i_reg <= addend_i;
    addend_q_reg <= addend_q;
    addend_enable_reg <= addend_enable;
  end

  // PRODUCTS
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      product[j] <= $signed(x_reg[j]) * $signed(y_reg[j]);
    end
    addend_i_product <= addend_i_reg;
    addend_q_product <= addend_q_reg;
    addend_enable_product <= addend_enable_reg;
  end

  // SUMS
  // The addend enters as value * 2^13 + 2^12, so bits 28:13 of a result are the rounded update.
  always_comb begin
    addend_term_i = '0;
    addend_term_q = '0;
    if (addend_enable_product) begin
      addend_term_i = $signed({{3{addend_i_product[15]}}, addend_i_product, 13'h1000});
      addend_term_q = $signed({{3{addend_q_product[15]}}, addend_q_product, 13'h1000});
    end
  end

  always_ff @(posedge clk) begin
    result_i <= 32'(product[0]) + 32'(product[1]) + addend_term_i;
    result_q <= 32'(product[2]) + 32'(product[3]) + addend_term_q;
  end

endmodule
