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

  localparam int WIDTH = 32;
  localparam int DEPTH = 256;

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

  logic [31:0] mem [DEPTH];

  // Power-up contents: +macro_init=ones sets every bit, and
  // +macro_init=random fills every word with bits drawn from the address
  // and +macro_seed=N (default 1). The random words are the same in every
  // instance, so that the testbench can work out what the map holds.
  function automatic logic [WIDTH-1:0] fill_row(input int seed, input int address);
    logic [WIDTH-1:0] row;
    logic [63:0]      state;
    for (int c = 0; c < WIDTH / 32; c++) begin
      state = {32'(seed), 32'(address * 64 + c)} ^ 64'h9E37_79B9_7F4A_7C15;
      for (int i = 0; i < 4; i++) begin
        state ^= state << 13;
        state ^= state >> 7;
        state ^= state << 17;
      end
      row[32*c +: 32] = state[63:32] ^ state[31:0];
    end
    return row;
  endfunction

  // The loop bound is read at run time, so Verilator keeps the loop rolled.
  initial begin
    string fill;
    int    seed;
    int    words;
    words = 0;
    if (!$value$plusargs("macro_seed=%d", seed))
      seed = 1;
    if ($value$plusargs("macro_init=%s", fill))
      words = fill == "ones" || fill == "random" ? DEPTH : 0;
    for (int a = 0; a < words; a++)
      mem[a] = fill == "ones" ? '1 : fill_row(seed, a);
  end

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in] | stuck;
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
