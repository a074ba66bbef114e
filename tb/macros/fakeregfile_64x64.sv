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

  localparam int WIDTH = 64;

  // Fault injection for MBIST runs: +macro_fault=PATH holds data bit
  // +macro_fault_bit=N (default 0) at 1 on reads of the instance whose
  // hierarchical name contains PATH.
  logic [WIDTH-1:0] stuck;

  initial begin
    string path;
    string name;
    int    bit_index;
    stuck     = '0;
    bit_index = 0;
    name      = $sformatf("%m");
    void'($value$plusargs("macro_fault_bit=%d", bit_index));
    if ($value$plusargs("macro_fault=%s", path)) begin
      for (int i = 0; i + path.len() <= name.len(); i++) begin
        if (name.substr(i, i + path.len() - 1) == path) begin
          stuck[bit_index % WIDTH] = 1'b1;
        end
      end
    end
  end

  logic [63:0] mem [64];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] | stuck;
    end
  end

endmodule
