// ----------------------------------------------------------------------
// fakeram7_64x256.sv
// Behavioural model of the 64x256 SRAM macro
// ----------------------------------------------------------------------

// A write cycle also reads, so rd_out shows the word as it was before the
// write. rd_out holds while ce_in is low.
module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] mem [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
