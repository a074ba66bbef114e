// ----------------------------------------------------------------------
// fakeram7_256x32.sv
// Behavioural model of the 256x32 SRAM macro
// ----------------------------------------------------------------------

// A write cycle also reads, so rd_out shows the word as it was before the
// write. rd_out holds while ce_in is low.
module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] mem [256];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
