// ----------------------------------------------------------------------
// dcs_regfile_64x64.sv
// 64x64 1R1W register file with test multiplexer
// ----------------------------------------------------------------------

module dcs_regfile_64x64 (
  input  logic        clk,
  input  logic        re,
  input  logic [5:0]  raddr,
  output logic [63:0] rdata,
  input  logic        we,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        test_en,
  input  logic        test_re,
  input  logic [5:0]  test_raddr,
  input  logic        test_we,
  input  logic [5:0]  test_waddr,
  input  logic        test_wbit
);

  logic        macro_re;
  logic [5:0]  macro_raddr;
  logic        macro_we;
  logic [5:0]  macro_waddr;
  logic [63:0] macro_wdata;

  assign macro_re    = test_en ? test_re : re;
  assign macro_raddr = test_en ? test_raddr : raddr;
  assign macro_we    = test_en ? test_we : we;
  assign macro_waddr = test_en ? test_waddr : waddr;
  assign macro_wdata = test_en ? {64{test_wbit}} : wdata;

  // both ports on the core clock, every bit written
  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (macro_re),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wen_in    (macro_we),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

endmodule
