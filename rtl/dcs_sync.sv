// ----------------------------------------------------------------------
// dcs_sync.sv
// Two-flip-flop synchronizer
// ----------------------------------------------------------------------

module dcs_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first;
  logic second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first  <= 1'b0;
      second <= 1'b0;
    end else begin
      first  <= d;
      second <= first;
    end
  end

  assign q = second;

endmodule
