// ----------------------------------------------------------------------
// asap7_icg_models.v
// ASAP7 clock gate models for Verilator
// ----------------------------------------------------------------------

// The kit's sequential UDPs race in Verilator, so a Verilator build
// takes its clock gates from here as well. Icarus runs the kit's own.

`timescale 1ns/10ps

`define ASAP7_ICG(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enabled; \
  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

`ASAP7_ICG(ICGx1_ASAP7_75t_R)
`ASAP7_ICG(ICGx2_ASAP7_75t_R)
`ASAP7_ICG(ICGx3_ASAP7_75t_R)
`ASAP7_ICG(ICGx4_ASAP7_75t_R)
`ASAP7_ICG(ICGx5_ASAP7_75t_R)
`ASAP7_ICG(ICGx1_ASAP7_75t_L)
`ASAP7_ICG(ICGx2_ASAP7_75t_L)
`ASAP7_ICG(ICGx3_ASAP7_75t_L)
`ASAP7_ICG(ICGx1_ASAP7_75t_SL)
`ASAP7_ICG(ICGx2_ASAP7_75t_SL)
`ASAP7_ICG(ICGx3_ASAP7_75t_SL)
