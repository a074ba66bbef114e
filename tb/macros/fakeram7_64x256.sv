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

  localparam int WIDTH = 256;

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

  logic [255:0] mem [64];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | stuck;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
