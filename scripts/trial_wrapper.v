// Trial die around the block with one feed-through per reserved Metal5 track.
module scanner_trial (
  input          clk_core,
  input          clk_bf,
  input          rst_core_n,
  input          rst_bf_n,
  input  [31:0]  s_axis_tdata,
  input  [9:0]   s_axis_tuser,
  input          s_axis_tlast,
  input          s_axis_tvalid,
  output         s_axis_tready,
  output [15:0]  m_axis_tdata,
  output         m_axis_tlast,
  output         m_axis_tvalid,
  input          m_axis_tready,
  input          scan_en,
  input          test_mode,
  input  [43:0]  scan_in,
  output [43:0]  scan_out,
  input  [1223:0] feed_west,
  output [1223:0] feed_east
);

  assign feed_east = feed_west;

  doppler_gapfill u_block (
    .clk_core(clk_core),
    .clk_bf(clk_bf),
    .rst_core_n(rst_core_n),
    .rst_bf_n(rst_bf_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tuser(s_axis_tuser),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

endmodule
