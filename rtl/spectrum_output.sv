// Output stream of log-power bins with a queue in front of the port register.
module spectrum_output (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  input  logic [15:0] in_value,
  input  logic        in_last,

  output logic [15:0] m_axis_tdata,
  output logic        m_axis_tlast,
  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,

  output logic        bin_taken,      // a place in the queue or the port register is free again
  output logic        line_done       // the last bin of a line has left
);

  logic [16:0] entry [16];
  logic [3:0]  write_index;
  logic [3:0]  read_index;
  logic [4:0]  held;
  logic        pop;
  logic        handshake;

  // QUEUE
  assign handshake = m_axis_tvalid & m_axis_tready;
  assign pop       = (held != 5'd0) & (~m_axis_tvalid | m_axis_tready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      held        <= '0;
    end else begin
      held <= held + in_valid - pop;
      if (in_valid) begin
        write_index <= write_index + 1'b1;
      end
      if (pop) begin
        read_index <= read_index + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      entry[write_index] <= {in_last, in_value};
    end
  end

  // PORT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata  <= '0;
      m_axis_tlast  <= 1'b0;
    end else if (pop) begin
      m_axis_tvalid <= 1'b1;
      m_axis_tdata  <= entry[read_index][15:0];
      m_axis_tlast  <= entry[read_index][16];
    end else if (handshake) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  // Both pulses are registered to keep the ready input off longer paths
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_taken <= 1'b0;
      line_done <= 1'b0;
    end else begin
      bin_taken <= handshake;
      line_done <= handshake & m_axis_tlast;
    end
  end

endmodule
