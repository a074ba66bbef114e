// ----------------------------------------------------------------------
// dcs_sram_64x256.sv
// 64x256 SRAM macro with test multiplexer
// ----------------------------------------------------------------------

module dcs_sram_64x256 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [5:0]   addr,
  input  logic [255:0] wdata,
  output logic [255:0] rdata,
  input  logic         test_en,
  input  logic         test_ce,
  input  logic         test_we,
  input  logic [5:0]   test_addr,
  input  logic         test_wbit
);

  logic         macro_ce;
  logic         macro_we;
  logic [5:0]   macro_addr;
  logic [255:0] macro_wdata;

  assign macro_ce    = test_en ? test_ce : ce;
  assign macro_we    = test_en ? test_we : we;
  assign macro_addr  = test_en ? test_addr : addr;
  assign macro_wdata = test_en ? {256{test_wbit}} : wdata;

  fakeram7_64x256 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
