# ----------------------------------------------------------------------
# floorplan_bad.tcl
# Spoils a placed slice for the floorplan check
# ----------------------------------------------------------------------

# Usage: openroad -exit -no_init tests/cases/floorplan_bad.tcl
# with CHECK_DB (placed slice) and BAD_DB (output) set.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# east return buffer turned away from the logic
foreach inst [$block getInsts] {
  if {[string match *return_buffer*bank*1*u_macro [$inst getName]]} {
    $inst setPlacementStatus PLACED
    $inst setOrient MY
  }
}

# one HBM pin moved to the south edge
set pin [lindex [[$block findBTerm hbm_rd_valid] getBPins] 0]
set box [$pin getBBox]
set layer [[lindex [$pin getBoxes] 0] getTechLayer]
odb::dbBox_destroy [lindex [$pin getBoxes] 0]
odb::dbBox_create $pin $layer [$box xMin] 0 [$box xMax] [$box dy]

# a plain flip-flop among the scan ones
foreach lib [[ord::get_db] getLibs] {
  set plain [$lib findMaster DFFHQNx1_ASAP7_75t_L]
  if {$plain ne "NULL"} {
    break
  }
}
set extra [odb::dbInst_create $block $plain spoiled_flop]
$extra setLocation [$box xMin] [expr {[$box yMin] - 20000}]
$extra setPlacementStatus PLACED

write_db $::env(BAD_DB)
