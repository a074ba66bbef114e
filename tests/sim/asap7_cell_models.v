// ----------------------------------------------------------------------
// asap7_cell_models.v
// ASAP7 flop, latch and filler models for netlist simulation
// ----------------------------------------------------------------------

// The kit's flop models are UDPs, which change QN in the active region.
// In a zero-delay run a flop behind a longer clock branch then samples
// the new value of a flop on a shorter one, so these models update with
// nonblocking assignments instead. Icarus keeps X as it comes, while
// the Verilator builds run them with two states.

`timescale 1ns/10ps

// ----------------------------------------------------------------------
// Plain flops
// ----------------------------------------------------------------------

`define ASAP7_DFFHQN(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define ASAP7_DFFLQN(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(negedge CLK) QN <= ~D; \
endmodule

`define ASAP7_DFFHQ(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(posedge CLK) Q <= D; \
endmodule

// Reset wins over set, and an unknown reset or set gives X.
`define ASAP7_DFFASRHQN(name) \
module name (QN, D, RESETN, SETN, CLK); \
  output reg QN; \
  input D, RESETN, SETN, CLK; \
  always @(posedge CLK or negedge RESETN or negedge SETN) begin \
    if (RESETN === 1'b0) QN <= 1'b1; \
    else if (SETN === 1'b0) QN <= 1'b0; \
    else if (RESETN !== 1'b1 || SETN !== 1'b1) QN <= 1'bx; \
    else QN <= ~D; \
  end \
endmodule

// ----------------------------------------------------------------------
// Scan flops
// ----------------------------------------------------------------------

`define ASAP7_SDFH(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= SE ? ~SI : ~D; \
endmodule

`define ASAP7_SDFL(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(negedge CLK) QN <= SE ? ~SI : ~D; \
endmodule

// ----------------------------------------------------------------------
// Latches
// ----------------------------------------------------------------------

`define ASAP7_DLL(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(CLK or D) if (CLK === 1'b0) Q <= D; else if (CLK !== 1'b1) Q <= (Q === D) ? Q : 1'bx; \
endmodule

`define ASAP7_DHL(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(CLK or D) if (CLK === 1'b1) Q <= D; else if (CLK !== 1'b0) Q <= (Q === D) ? Q : 1'bx; \
endmodule

// ----------------------------------------------------------------------
// Cells without function
// ----------------------------------------------------------------------

`define ASAP7_EMPTY(name) \
module name; \
endmodule

// ----------------------------------------------------------------------
// Cells of the low and super-low Vt libraries
// ----------------------------------------------------------------------

`ASAP7_DFFHQN(DFFHQNx1_ASAP7_75t_L)
`ASAP7_DFFHQN(DFFHQNx2_ASAP7_75t_L)
`ASAP7_DFFHQN(DFFHQNx3_ASAP7_75t_L)
`ASAP7_DFFHQ(DFFHQx4_ASAP7_75t_L)
`ASAP7_DFFLQN(DFFLQNx1_ASAP7_75t_L)
`ASAP7_DFFLQN(DFFLQNx2_ASAP7_75t_L)
`ASAP7_DFFLQN(DFFLQNx3_ASAP7_75t_L)
`ASAP7_DFFASRHQN(DFFASRHQNx1_ASAP7_75t_L)
`ASAP7_SDFH(SDFHx1_ASAP7_75t_L)
`ASAP7_SDFH(SDFHx2_ASAP7_75t_L)
`ASAP7_SDFH(SDFHx3_ASAP7_75t_L)
`ASAP7_SDFH(SDFHx4_ASAP7_75t_L)
`ASAP7_SDFL(SDFLx1_ASAP7_75t_L)
`ASAP7_SDFL(SDFLx2_ASAP7_75t_L)
`ASAP7_SDFL(SDFLx3_ASAP7_75t_L)
`ASAP7_SDFL(SDFLx4_ASAP7_75t_L)
`ASAP7_DLL(DLLx1_ASAP7_75t_L)
`ASAP7_DLL(DLLx2_ASAP7_75t_L)
`ASAP7_DLL(DLLx3_ASAP7_75t_L)
`ASAP7_DHL(DHLx1_ASAP7_75t_L)
`ASAP7_DHL(DHLx2_ASAP7_75t_L)
`ASAP7_DHL(DHLx3_ASAP7_75t_L)
`ASAP7_EMPTY(TAPCELL_ASAP7_75t_L)
`ASAP7_EMPTY(TAPCELL_WITH_FILLER_ASAP7_75t_L)
`ASAP7_EMPTY(FILLER_ASAP7_75t_L)
`ASAP7_EMPTY(FILLERxp5_ASAP7_75t_L)
`ASAP7_EMPTY(DECAPx1_ASAP7_75t_L)
`ASAP7_EMPTY(DECAPx2_ASAP7_75t_L)
`ASAP7_EMPTY(DECAPx2b_ASAP7_75t_L)
`ASAP7_EMPTY(DECAPx4_ASAP7_75t_L)
`ASAP7_EMPTY(DECAPx6_ASAP7_75t_L)
`ASAP7_EMPTY(DECAPx10_ASAP7_75t_L)

`ASAP7_DFFHQN(DFFHQNx1_ASAP7_75t_SL)
`ASAP7_DFFHQN(DFFHQNx2_ASAP7_75t_SL)
`ASAP7_DFFHQN(DFFHQNx3_ASAP7_75t_SL)
`ASAP7_DFFHQ(DFFHQx4_ASAP7_75t_SL)
`ASAP7_DFFLQN(DFFLQNx1_ASAP7_75t_SL)
`ASAP7_DFFLQN(DFFLQNx2_ASAP7_75t_SL)
`ASAP7_DFFLQN(DFFLQNx3_ASAP7_75t_SL)
`ASAP7_DFFASRHQN(DFFASRHQNx1_ASAP7_75t_SL)
`ASAP7_SDFH(SDFHx1_ASAP7_75t_SL)
`ASAP7_SDFH(SDFHx2_ASAP7_75t_SL)
`ASAP7_SDFH(SDFHx3_ASAP7_75t_SL)
`ASAP7_SDFH(SDFHx4_ASAP7_75t_SL)
`ASAP7_SDFL(SDFLx1_ASAP7_75t_SL)
`ASAP7_SDFL(SDFLx2_ASAP7_75t_SL)
`ASAP7_SDFL(SDFLx3_ASAP7_75t_SL)
`ASAP7_SDFL(SDFLx4_ASAP7_75t_SL)
`ASAP7_DLL(DLLx1_ASAP7_75t_SL)
`ASAP7_DLL(DLLx2_ASAP7_75t_SL)
`ASAP7_DLL(DLLx3_ASAP7_75t_SL)
`ASAP7_DHL(DHLx1_ASAP7_75t_SL)
`ASAP7_DHL(DHLx2_ASAP7_75t_SL)
`ASAP7_DHL(DHLx3_ASAP7_75t_SL)
`ASAP7_EMPTY(TAPCELL_ASAP7_75t_SL)
`ASAP7_EMPTY(TAPCELL_WITH_FILLER_ASAP7_75t_SL)
`ASAP7_EMPTY(FILLER_ASAP7_75t_SL)
`ASAP7_EMPTY(FILLERxp5_ASAP7_75t_SL)
`ASAP7_EMPTY(DECAPx1_ASAP7_75t_SL)
`ASAP7_EMPTY(DECAPx2_ASAP7_75t_SL)
`ASAP7_EMPTY(DECAPx2b_ASAP7_75t_SL)
`ASAP7_EMPTY(DECAPx4_ASAP7_75t_SL)
`ASAP7_EMPTY(DECAPx6_ASAP7_75t_SL)
`ASAP7_EMPTY(DECAPx10_ASAP7_75t_SL)
