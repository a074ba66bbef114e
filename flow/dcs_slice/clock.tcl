# ----------------------------------------------------------------------
# clock.tcl
# Steps after the clock tree
# ----------------------------------------------------------------------

# Port budgets count from the mean clock arrival, which is known only
# once the tree is built, so the constraints are read again before the
# timing repair that the tree step leaves to this script.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
