# ----------------------------------------------------------------------
# place.tcl
# Tie and setup repair after global placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common util.tcl]

# A tie cell had 130 loads after global placement (s20), so sign-off
# saw its net over the slew limit while the flow took it for a constant.
repair_ties

# The stock placement stage only repairs slew and load. Setup is
# repaired here, ahead of detailed placement, which legalizes the new
# and resized cells.
estimate_parasitics -placement
repair_timing_helper -setup
