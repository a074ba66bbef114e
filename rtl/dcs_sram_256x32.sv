// ----------------------------------------------------------------------
// dcs_sram_256x32.sv
// 256x32 SRAM macro with test multiplexer
// ----------------------------------------------------------------------

module dcs_sram_256x32 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata,
  input  logic        test_en,
  input  logic        test_ce,
  input  logic        test_we,
  input  logic [7:0]  test_addr,
  input  logic        test_wbit
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [31:0] macro_wdata;

  assign macro_ce    = test_en ? test_ce : ce;
  assign macro_we    = test_en ? test_we : we;
  assign macro_addr  = test_en ? test_addr : addr;
  assign macro_wdata = test_en ? {32{test_wbit}} : wdata;

  fakeram7_256x32 u_macro (
    .clk     (clk),
    .ce_in   (macro_ce),
    .we_in   (macro_we),
    .addr_in (macro_addr),
    .wd_in   (macro_wdata),
    .rd_out  (rdata)
  );

endmodule
