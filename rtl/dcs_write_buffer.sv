// ----------------------------------------------------------------------
// dcs_write_buffer.sv
// Write and fill data by entry and sector
// ----------------------------------------------------------------------

module dcs_write_buffer
  import dcs_pkg::*;
(
  input  logic                 clk,

  // intake writes, one bank per sector
  input  logic [1:0]           we,
  input  logic [ENTRY_W-1:0]   wentry,
  input  logic [DATA_W-1:0]    wdata_0,
  input  logic [DATA_W-1:0]    wdata_1,

  // read for the write encoder and the codec
  input  logic                 re,
  input  logic [ENTRY_W:0]     raddr,
  output logic [DATA_W-1:0]    rdata,

  // macro test
  input  logic [1:0]           test_en,
  input  logic [1:0]           test_ce,
  input  logic [1:0]           test_we,
  input  logic [1:0][5:0]      test_addr,
  input  logic [1:0]           test_wbit,
  output logic [DATA_W-1:0]    bank_rdata_0,
  output logic [DATA_W-1:0]    bank_rdata_1
);

  logic                read_sector;
  logic [1:0]          bank_read;
  logic [1:0]          bank_ce;
  logic [1:0]          bank_we;
  logic [1:0][5:0]     bank_addr;

  assign read_sector = raddr[ENTRY_W];

  // A read wins its bank. The request unit never writes a bank that is
  // being read in the same cycle.
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_read[b] = re & (read_sector == 1'(b));
      bank_ce[b]   = bank_read[b] | we[b];
      bank_we[b]   = we[b] & ~bank_read[b];
      bank_addr[b] = bank_read[b] ? raddr[ENTRY_W-1:0] : wentry;
    end
  end

  // banks
  dcs_sram_64x256 u_bank_0 (
    .clk       (clk),
    .ce        (bank_ce[0]),
    .we        (bank_we[0]),
    .addr      (bank_addr[0]),
    .wdata     (wdata_0),
    .rdata     (bank_rdata_0),
    .test_en   (test_en[0]),
    .test_ce   (test_ce[0]),
    .test_we   (test_we[0]),
    .test_addr (test_addr[0]),
    .test_wbit (test_wbit[0])
  );

  dcs_sram_64x256 u_bank_1 (
    .clk       (clk),
    .ce        (bank_ce[1]),
    .we        (bank_we[1]),
    .addr      (bank_addr[1]),
    .wdata     (wdata_1),
    .rdata     (bank_rdata_1),
    .test_en   (test_en[1]),
    .test_ce   (test_ce[1]),
    .test_we   (test_we[1]),
    .test_addr (test_addr[1]),
    .test_wbit (test_wbit[1])
  );

  // read data select
  logic rdata_sector;

  always_ff @(posedge clk) begin
    if (re) begin
      rdata_sector <= read_sector;
    end
  end

  assign rdata = rdata_sector ? bank_rdata_1 : bank_rdata_0;

endmodule
