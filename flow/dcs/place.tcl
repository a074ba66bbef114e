# ----------------------------------------------------------------------
# place.tcl
# Fence release and tie repair after global placement
# ----------------------------------------------------------------------

# The fences only steer global placement. Repair, clock and hold buffers
# join no group, and the legalizer keeps every other cell out of a fence,
# so the groups go before those steps.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer removal left three tie cells in u_link_7 with 83 to 101 loads
# (t11).
source [file join [file dirname [info script]] .. common util.tcl]
repair_ties
