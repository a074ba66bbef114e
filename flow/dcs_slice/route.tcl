# ----------------------------------------------------------------------
# route.tcl
# Global routing capacity of the slice (PRE_GLOBAL_ROUTE_TCL)
# ----------------------------------------------------------------------

# Every cell's pins are reached on M2 and most short connections turn
# there onto M3. With the platform's flat reduction of 0.25 the global
# router filled both to 53% (run s17), and detailed routing then left
# 34,164 violations after its first pass, two thirds of them on M2 and
# M3. A larger reduction on M2 and M3 moves the longer wires up to M4
# to M6, which s17 used at about 36%. The placer doesn't read these
# values, since they are set only at this stage.
set_global_routing_layer_adjustment M2 0.55
set_global_routing_layer_adjustment M3 0.45
set_global_routing_layer_adjustment M4-M6 0.20
