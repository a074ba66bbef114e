# ----------------------------------------------------------------------
# flat_skew_func.sdc
# Constraints of the skewed stand-in, functional mode
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl

create_clock -name clk -period 943 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 424 [get_ports link_in]
set_input_delay {*}$outside -min 0 [get_ports link_in]
set_output_delay {*}$outside -max 424 [get_ports link_out]
set_output_delay {*}$outside -min 0 [get_ports link_out]
