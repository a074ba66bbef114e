# The reset plan of flow/dcs_slice/reset_plan_r3.txt put into a slice
# netlist as text: an AND2 ahead of the D pins of u_return_buffer/queued
# bits 3, 5 and 7, its other input on the buffered synchronous reset
# net10401. make reset-x SIM_SLICE_SED=tests/cases/reset_x_gates.sed
0,/^ wire /{
/^ wire /i\
 wire eco_reset_net_0;\
 wire eco_reset_net_1;\
 wire eco_reset_net_2;
}
/\\u_return_buffer\/queued\[3\]\$_SDFF_PN0_ /,/;/s/\.D(\([^)]*\))/.D(eco_reset_net_0)/
/\\u_return_buffer\/queued\[5\]\$_SDFF_PN0_ /,/;/s/\.D(\([^)]*\))/.D(eco_reset_net_1)/
/\\u_return_buffer\/queued\[7\]\$_SDFF_PN0_ /,/;/s/\.D(\([^)]*\))/.D(eco_reset_net_2)/
/^endmodule/i\
 AND2x2_ASAP7_75t_L eco_reset_0 (.A(net10401), .B(\\u_return_buffer/_05373_ ), .Y(eco_reset_net_0));\
 AND2x2_ASAP7_75t_L eco_reset_1 (.A(net10401), .B(\\u_return_buffer/_05371_ ), .Y(eco_reset_net_1));\
 AND2x2_ASAP7_75t_L eco_reset_2 (.A(net10401), .B(\\u_return_buffer/_08870_ ), .Y(eco_reset_net_2));
