# ----------------------------------------------------------------------
# route.tcl
# Slew and hold repair on the global route (POST_GLOBAL_ROUTE_TCL)
# ----------------------------------------------------------------------

# The tree step repairs hold with placement parasitics, and the global
# route adds wire that the estimate did not see. With no repair after
# global routing, the t10 sign-off checks read hold down to -73.6 ps at
# FF on 955 endpoints, most of them scan inputs along the strip. Hold
# alone is repaired here with the global route's parasitics at both
# corners; setup repair stays off, since it kept iterating on the HBM
# port paths (t08). The detailed router reads the guides from the
# database, so the changed nets are routed again incrementally.
set_propagated_clock [all_clocks]
global_route -start_incremental
estimate_parasitics -global_routing

# The link stages pass their control and status registers from stage to
# stage, a slice pitch apart. Placement estimates saw those wires short,
# and the t11 sign-off checks read 630 pins over the slew limit at SS
# (569 ps at u_link_2 control_out_select[4]). Slew and load are repaired
# on the global route before hold.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
report_worst_slack -min -digits 1
# As after the tree, the slices' hbm_cmd_ready and l2_rsp_ready pins are
# left to the window plan (clock.tcl).
set window_pins [get_pins -quiet {u_slice_*/hbm_cmd_ready u_slice_*/l2_rsp_ready}]
set_false_path -hold -to $window_pins
# On r3w the repair came within 92 ps of total hold slack after about
# 300 passes, then stayed at -23.5 ps at a link stage's status register
# while it added a buffer a pass; the passes are therefore capped.
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_iterations 1000 -verbose} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  utl::warn FLW 970 "route: the hold repair stopped at its buffer limit (RSZ-0060)"
}
unset_path_exceptions -hold -to $window_pins
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
