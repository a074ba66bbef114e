# ----------------------------------------------------------------------
# final.tcl
# Settings ahead of the final report
# ----------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
