# ----------------------------------------------------------------------
# synth.tcl
# Slice black boxes without parameters
# ----------------------------------------------------------------------

# The elaborator gives each black-box slice its default TRACKER_LINES.
# The hardened slice has no parameters, so the netlist must name none.
setparam -unset TRACKER_LINES t:dcs_slice
