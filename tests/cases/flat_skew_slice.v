// ----------------------------------------------------------------------
// flat_skew_slice.v
// Slice stand-in with a late codec register clock
// ----------------------------------------------------------------------

module dcs_slice (clk, codec_req_valid, codec_rsp_valid);
  input  clk;
  output codec_req_valid;
  input  codec_rsp_valid;

  wire [4:0] late_clk;
  wire       rsp_seen;

  // four buffers ahead of the codec request register only
  assign late_clk[0] = clk;
  BUFx2_ASAP7_75t_L u_late_0 (.A(late_clk[0]), .Y(late_clk[1]));
  BUFx2_ASAP7_75t_L u_late_1 (.A(late_clk[1]), .Y(late_clk[2]));
  BUFx2_ASAP7_75t_L u_late_2 (.A(late_clk[2]), .Y(late_clk[3]));
  BUFx2_ASAP7_75t_L u_late_3 (.A(late_clk[3]), .Y(late_clk[4]));

  DFFHQNx1_ASAP7_75t_L u_req (.CLK(late_clk[4]), .D(rsp_seen), .QN(codec_req_valid));
  DFFHQNx1_ASAP7_75t_L u_rsp (.CLK(clk), .D(codec_rsp_valid), .QN(rsp_seen));
endmodule
