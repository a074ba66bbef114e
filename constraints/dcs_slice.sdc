# ----------------------------------------------------------------------
# dcs_slice.sdc
# Slice clock, port budgets and exceptions
# ----------------------------------------------------------------------

# The mode files set sdc_mode. The flow reads this file alone, with the
# test controls left free so that shift paths are repaired too.
if {![info exists ::sdc_mode]} {
  set ::sdc_mode flow
}

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

if {$::sdc_mode in {shift capture}} {
  set clk_period 10000
} else {
  set clk_period 943
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The fake macros have a typical view only, so they take 10% both ways.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeregfile_64x64}]

# ----------------------------------------------------------------------
# Mode controls
# ----------------------------------------------------------------------

switch $::sdc_mode {
  func {
    # functional mode: scan off
    set_case_analysis 0 [get_ports scan_mode]
    # functional mode: scan off
    set_case_analysis 0 [get_ports scan_en]
    # functional mode: no MBIST run is requested, so the engine stays idle
    set_case_analysis 0 [get_ports mbist_run]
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

set hbm_inputs    [get_ports {hbm_rd_valid hbm_rd_tag* hbm_rd_data* hbm_cmd_ready}]
set hbm_outputs   [get_ports {hbm_cmd_valid hbm_cmd_write hbm_cmd_addr* hbm_cmd_tag* hbm_cmd_wdata*}]
set l2_inputs     [get_ports {l2_req_valid l2_req_op* l2_req_id* l2_req_addr* l2_req_sectors* l2_req_data* l2_rsp_ready}]
set l2_outputs    [get_ports {l2_req_ready l2_rsp_valid l2_rsp_id* l2_rsp_sector l2_rsp_status* l2_rsp_tag* l2_rsp_data*}]
set codec_inputs  [get_ports {codec_rsp_valid codec_rsp_kind* codec_rsp_credit codec_rsp_status* codec_rsp_data*}]
set codec_ready   [get_ports codec_req_ready]
set codec_outputs [get_ports {codec_req_valid codec_req_kind* codec_req_credit codec_req_data*}]
set top_inputs    [get_ports {cfg_map_clear mbist_run mbist_select* slice_id*}]
set top_outputs   [get_ports {map_sets* map_refused* mbist_done mbist_fail* mbist_active}]
set scan_mode     [get_ports scan_mode]
set scan_enable   [get_ports scan_en]
set scan_inputs   [get_ports scan_in*]
set scan_outputs  [get_ports scan_out*]

# ----------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set_load 11 $hbm_outputs
set_load 12 $l2_outputs
set_load 5  $codec_outputs
set_load 5  $top_outputs
set_load 5  $scan_outputs

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

if {$clk_period == 943} {
  set hbm_delay         640
  set l2_delay          485
  set codec_in_delay    236
  set codec_ready_delay 377
  set codec_out_delay   283
  set top_delay         472
  set scan_en_delay     472
  set scan_delay        377
} else {
  set hbm_delay         6530
  set l2_delay          4560
  set codec_in_delay    2500
  set codec_ready_delay 4000
  set codec_out_delay   3000
  set top_delay         5000
  set scan_en_delay     5000
  set scan_delay        4000
}

set outside [at_mean_arrival clk]

# HBM edge
set_input_delay  {*}$outside -max $hbm_delay $hbm_inputs
set_input_delay  {*}$outside -min 0 $hbm_inputs
set_output_delay {*}$outside -max $hbm_delay $hbm_outputs
set_output_delay {*}$outside -min 0 $hbm_outputs

# L2 edge
set_input_delay  {*}$outside -max $l2_delay $l2_inputs
set_input_delay  {*}$outside -min 0 $l2_inputs
set_output_delay {*}$outside -max $l2_delay $l2_outputs
set_output_delay {*}$outside -min 0 $l2_outputs

# codec link stage
set_input_delay  {*}$outside -max $codec_in_delay $codec_inputs
set_input_delay  {*}$outside -min 0 $codec_inputs
set_input_delay  {*}$outside -max $codec_ready_delay $codec_ready
set_input_delay  {*}$outside -min 0 $codec_ready
set_output_delay {*}$outside -max $codec_out_delay $codec_outputs
set_output_delay {*}$outside -min 0 $codec_outputs

# configuration, map status and MBIST
set_input_delay  {*}$outside -max $top_delay $top_inputs
set_input_delay  {*}$outside -min 0 $top_inputs
set_output_delay {*}$outside -max $top_delay $top_outputs
set_output_delay {*}$outside -min 0 $top_outputs

# scan, with scan_mode held by the tester for a whole test
set_input_delay  {*}$outside 0 $scan_mode
set_input_delay  {*}$outside -max $scan_en_delay $scan_enable
set_input_delay  {*}$outside -min 0 $scan_enable
set_input_delay  {*}$outside -max $scan_delay $scan_inputs
set_input_delay  {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_delay $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# ----------------------------------------------------------------------
# Reset
# ----------------------------------------------------------------------

# rst_n is asynchronous to clk and is sampled by the reset
# synchronizer, and in scan mode it reaches the flops directly, so it
# is bounded to one clk period.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# rst_n is asynchronous to clk, so it has no hold relation to it.
set_false_path -hold -from [get_ports rst_n]

unset ::sdc_mode
