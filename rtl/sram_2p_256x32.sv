// Two-port error memory, 256 words of 32 bits, behind a wrapper, read data registered as it leaves the macro.
module sram_2p_256x32 (
  input  logic        clk,
  input  logic        a_enable,
  input  logic        a_write,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic [31:0] a_wmask,
  output logic [31:0] a_rdata,
  input  logic        b_enable,
  input  logic        b_write,
  input  logic [7:0]  b_addr,
  input  logic [31:0] b_wdata,
  input  logic [31:0] b_wmask,
  output logic [31:0] b_rdata
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;
  logic        a_read_pending;
  logic        b_read_pending;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_enable),
    .A_WEN       (a_write),
    .A_REN       (a_enable & ~a_write),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        (a_wmask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_enable),
    .B_WEN       (b_write),
    .B_REN       (b_enable & ~b_write),
    .B_ADDR      (b_addr),
    .B_DIN       (b_wdata),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        (b_wmask),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );

  // READ DATA REGISTERS
  always_ff @(posedge clk) begin
    a_read_pending <= a_enable & ~a_write;
    b_read_pending <= b_enable & ~b_write;
  end

  always_ff @(posedge clk) begin
    if (a_read_pending) begin
      a_rdata <= a_dout;
    end
  end

  always_ff @(posedge clk) begin
    if (b_read_pending) begin
      b_rdata <= b_dout;
    end
  end

endmodule
