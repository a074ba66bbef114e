# ----------------------------------------------------------------------
# place.tcl
# Setup repair after global placement
# ----------------------------------------------------------------------

# The stock placement stage only repairs slew and load. Setup is
# repaired here, ahead of detailed placement, which legalizes the new
# and resized cells.
estimate_parasitics -placement
repair_timing_helper -setup
