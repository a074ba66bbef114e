# ----------------------------------------------------------------------
# eco.tcl
# Changes on the routed top database
# ----------------------------------------------------------------------

# No change is pending. A change is made on a copy of the routed
# database and written as a new flow variant.
