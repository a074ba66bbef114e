// ----------------------------------------------------------------------
// asap7_icg_flavours.v
// L and SL clock gates for Icarus, on the kit's own R model
// ----------------------------------------------------------------------

// The kit models its clock gates in RVT only. Icarus runs the kit's own
// (asap7_icg_models.v serves Verilator), so the other flavours, which a
// flavour swap can put in a netlist (flow/dcs_slice/swap_plan.txt), are
// the R model under their own names.

`timescale 1ns/10ps

`define ASAP7_ICG_FLAVOUR(name, model) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  model u_model (.GCLK(GCLK), .ENA(ENA), .SE(SE), .CLK(CLK)); \
endmodule

`ASAP7_ICG_FLAVOUR(ICGx1_ASAP7_75t_L, ICGx1_ASAP7_75t_R)
`ASAP7_ICG_FLAVOUR(ICGx2_ASAP7_75t_L, ICGx2_ASAP7_75t_R)
`ASAP7_ICG_FLAVOUR(ICGx3_ASAP7_75t_L, ICGx3_ASAP7_75t_R)
`ASAP7_ICG_FLAVOUR(ICGx1_ASAP7_75t_SL, ICGx1_ASAP7_75t_R)
`ASAP7_ICG_FLAVOUR(ICGx2_ASAP7_75t_SL, ICGx2_ASAP7_75t_R)
`ASAP7_ICG_FLAVOUR(ICGx3_ASAP7_75t_SL, ICGx3_ASAP7_75t_R)
