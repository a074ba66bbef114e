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
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
