# ----------------------------------------------------------------------
# pins_off_edge.tcl
# Spoils a routed slice for the pin order
# ----------------------------------------------------------------------

# Usage: openroad -exit -no_init tests/cases/pins_off_edge.tcl
# with PIN_ORDER_DB (routed slice) and BAD_DB (output) set.

read_db $::env(PIN_ORDER_DB)
set block [ord::get_db_block]

# one HBM pin moved 10 um into the core
set pin [lindex [[$block findBTerm hbm_rd_valid] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set shift [expr {10 * [$block getDefUnits]}]
set corners [list [$box xMin] [expr {[$box yMin] - $shift}] [$box xMax] [expr {[$box yMax] - $shift}]]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer {*}$corners

write_db $::env(BAD_DB)
