# ----------------------------------------------------------------------
# dcs.sdc
# Block clocks, port budgets and exceptions
# ----------------------------------------------------------------------

# The mode files set sdc_mode. The flow reads this file alone, with the
# test controls left free so that shift paths are repaired too.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

if {$::sdc_mode in {shift capture}} {
  set clk_period 10000
} else {
  set clk_period 943
}

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name tck -period 20000 [get_ports tap_tck]
set_clock_uncertainty -setup 28 [get_clocks {clk tck}]
set_clock_uncertainty -hold 8 [get_clocks {clk tck}]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# ----------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------

switch $::sdc_mode {
  func {
    # functional mode: scan off
    set_case_analysis 0 [get_ports scan_mode]
    # functional mode: scan off
    set_case_analysis 0 [get_ports scan_en]
  }
  mbist {
    # MBIST runs with scan off
    set_case_analysis 0 [get_ports scan_mode]
    # MBIST runs with scan off
    set_case_analysis 0 [get_ports scan_en]
  }
  shift {
    # scan shift: test mode on
    set_case_analysis 1 [get_ports scan_mode]
    # scan shift: chains shifting
    set_case_analysis 1 [get_ports scan_en]
  }
  capture {
    # scan capture: test mode on
    set_case_analysis 1 [get_ports scan_mode]
    # scan capture: flops load functional data
    set_case_analysis 0 [get_ports scan_en]
  }
}

# ----------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------

set hbm_inputs    [get_ports {hbm*_rd_valid hbm*_rd_tag* hbm*_rd_data* hbm*_cmd_ready}]
set hbm_outputs   [get_ports {hbm*_cmd_valid hbm*_cmd_write hbm*_cmd_addr* hbm*_cmd_tag* hbm*_cmd_wdata*}]
set l2_inputs     [get_ports {l2*_req_valid l2*_req_op* l2*_req_id* l2*_req_addr* l2*_req_sectors* l2*_req_data* l2*_rsp_ready}]
set l2_outputs    [get_ports {l2*_req_ready l2*_rsp_valid l2*_rsp_id* l2*_rsp_sector l2*_rsp_status* l2*_rsp_tag* l2*_rsp_data*}]
set tap_inputs    [get_ports {tap_tms tap_tdi tap_trst_n}]
set tap_outputs   [get_ports tap_tdo]
set scan_mode     [get_ports scan_mode]
set scan_inputs   [get_ports {scan_en scan_in*}]
set scan_outputs  [get_ports scan_out*]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 $hbm_outputs
set_load 5  $l2_outputs
set_load 5  $tap_outputs
set_load 5  $scan_outputs

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

if {$clk_period == 943} {
  set hbm_delay  613
  set l2_delay   425
  set scan_delay 377
} else {
  set hbm_delay  6500
  set l2_delay   4500
  set scan_delay 4000
}
set tap_delay 8000

set outside [at_mean_arrival clk]
set outside_tck [at_mean_arrival tck]

# HBM controller
set_input_delay  {*}$outside -max $hbm_delay $hbm_inputs
set_input_delay  {*}$outside -min 0 $hbm_inputs
set_output_delay {*}$outside -max $hbm_delay $hbm_outputs
set_output_delay {*}$outside -min 0 $hbm_outputs

# L2
set_input_delay  {*}$outside -max $l2_delay $l2_inputs
set_input_delay  {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max $l2_delay $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# TAP, tap_trst_n included: its release is timed against tck
set_input_delay  {*}$outside_tck -max $tap_delay $tap_inputs
set_input_delay  {*}$outside_tck -min 0 $tap_inputs
set_output_delay {*}$outside_tck -max $tap_delay $tap_outputs
set_output_delay {*}$outside_tck -min 0 $tap_outputs

# scan, with scan_mode held by the tester for a whole test
set_input_delay  {*}$outside 0 $scan_mode
set_input_delay  {*}$outside -max $scan_delay $scan_inputs
set_input_delay  {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# The flow reads this file with the scan ports free, so that shift
# paths get their hold repair. They carry data only in test, at the
# 10 ns test clock, and cross the 1.6 mm strip from the west edge in
# about 1.4 ns, so in the flow their setup gets the ten core periods of
# a test clock period. The shift and capture modes time them at their
# own period, and the functional modes hold scan_en at 0.
if {$::sdc_mode eq "flow"} {
  # scan mode only bypasses the reset synchronizers, and its paths from
  # rst_n through the slices have a 10 ns period in test
  set_case_analysis 0 $scan_mode
  set_multicycle_path -setup 10 -from $scan_inputs
  set_multicycle_path -hold 9 -from $scan_inputs
  set_multicycle_path -setup 10 -to $scan_outputs
  set_multicycle_path -hold 9 -to $scan_outputs
}

# Scan data inputs: the top's SI pins and the slices' scan_in pins,
# which reach only SI pins inside a slice. The chain hops that cross the
# strip end on them. The synthesized netlist has no scan flops yet.
set scan_data_pins [concat [get_pins -quiet -hierarchical */SI] [get_pins u_slice_*/scan_in*]]
if {$::sdc_mode eq "flow"} {
  # shift paths run at the 10 ns test clock, see above
  set_multicycle_path -setup 10 -to $scan_data_pins
  set_multicycle_path -hold 9 -to $scan_data_pins
}
if {$::sdc_mode in {func mbist}} {
  # scan_en is held at 0, so every scan flop loads D and SI changes
  # nothing. Setup is cut, hold is kept. Every bench run asserts that
  # scan_en and scan_mode stay low (tb/dcs_tb.sv).
  set_false_path -setup -to $scan_data_pins
}

# ----------------------------------------------------------------------
# Reset and clock crossings
# ----------------------------------------------------------------------

# rst_n is asynchronous to clk and is sampled by the reset
# synchronizers, and in scan mode it reaches the flops directly, so it
# is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to clk, so it has no hold relation to it.
set_false_path -hold -from [get_ports rst_n]

# clk and tck are asynchronous. The MBIST start, busy, refused and done
# bits cross through synchronizers, and the fail flags are captured
# after done is synchronized, so each crossing is bounded to one core
# period.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck]
# see above: tck to clk crossings
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]

unset ::sdc_mode
