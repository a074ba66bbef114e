# ----------------------------------------------------------------------
# setup.tcl
# Slice settings read at every stage
# ----------------------------------------------------------------------

source $::env(PLATFORM_DIR)/setRC.tcl

# The clock tree is routed on M5, which has 19 ohm/um against the
# platform's estimate of 51.
set_wire_rc -clock -layer M5
