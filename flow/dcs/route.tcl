# ----------------------------------------------------------------------
# route.tcl
# Hold repair on the global route (POST_GLOBAL_ROUTE_TCL)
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
report_worst_slack -min -digits 1
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
