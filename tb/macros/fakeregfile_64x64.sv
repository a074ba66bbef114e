// ----------------------------------------------------------------------
// fakeregfile_64x64.sv
// Behavioural model of the 64x64 1R1W register file
// ----------------------------------------------------------------------

// A read on the edge that writes the same word returns the old contents.
// rdata_out holds while ren_in is low. A set wmask_in bit enables the write
// of that bit.
module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [5:0]  raddr_in,
  input  logic        ren_in,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  waddr_in,
  input  logic        wen_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [63:0] mem [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
