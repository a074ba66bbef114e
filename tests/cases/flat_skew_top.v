// ----------------------------------------------------------------------
// flat_skew_top.v
// Top stand-in: two slices, two link stages
// ----------------------------------------------------------------------

module flat_skew_link (clk, up_valid, slice_req_valid, down_valid, slice_rsp_valid);
  input  clk;
  input  up_valid;
  input  slice_req_valid;
  output down_valid;
  output slice_rsp_valid;

  DFFHQNx1_ASAP7_75t_L u_gather (.CLK(clk), .D(slice_req_valid), .QN(down_valid));
  DFFHQNx1_ASAP7_75t_L u_scatter (.CLK(clk), .D(up_valid), .QN(slice_rsp_valid));
endmodule

module dcs (clk, link_in, link_out);
  input  clk;
  input  link_in;
  output link_out;

  wire [1:0] req_valid;
  wire [1:0] rsp_valid;
  wire       chain;

  dcs_slice u_slice_0 (.clk(clk), .codec_req_valid(req_valid[0]), .codec_rsp_valid(rsp_valid[0]));
  dcs_slice u_slice_1 (.clk(clk), .codec_req_valid(req_valid[1]), .codec_rsp_valid(rsp_valid[1]));

  flat_skew_link u_link_0 (.clk(clk), .up_valid(chain), .slice_req_valid(req_valid[0]),
                           .down_valid(link_out), .slice_rsp_valid(rsp_valid[0]));
  flat_skew_link u_link_1 (.clk(clk), .up_valid(link_in), .slice_req_valid(req_valid[1]),
                           .down_valid(chain), .slice_rsp_valid(rsp_valid[1]));
endmodule
