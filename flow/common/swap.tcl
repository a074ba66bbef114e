# ----------------------------------------------------------------------
# swap.tcl
# Flavour swaps on a routed level, with no wire changed
# ----------------------------------------------------------------------

# ASAP7 draws each cell alike in every threshold flavour (R, L, SL):
# the same outline and the same pin shapes, only the implant differs.
# A cell swapped for its twin in another flavour therefore keeps every
# routed wire, and the level needs only a new GDS. The s26 slice f4_win
# missed hold by 3.9 ps at FF on one input path (codec_rsp_data[56] to
# u_tracker/c1_data[56]); its three cells in the R flavour mend it
# without routing the slice again, which took two hours and moved other
# paths (f4_fix, f4_win).
#
# Settings (environment):
#   SWAP_DB    routed database (6_final.odb)
#   SWAP_PLAN  lines 'swap INST MASTER', tab separated; '#' lines are
#              comments
# Writes 6_1_fill.odb in RESULTS_DIR. A line whose new master has
# another outline, site or pin set stops the stage.

read_db $::env(SWAP_DB)
set block [ord::get_db_block]
set db [ord::get_db]

proc swap_pins {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [lsort $shapes]]
  }
  return [lsort $pins]
}

set handle [open $::env(SWAP_PLAN)]
set count 0
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} { continue }
  set fields [split $line "\t"]
  if {[lindex $fields 0] ne "swap" || [llength $fields] != 3} {
    utl::error FLW 921 "swap: plan line '$line' is not 'swap INST MASTER'"
  }
  set inst [$block findInst [lindex $fields 1]]
  if {$inst eq "NULL"} {
    # the database keeps a flattened name's brackets escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} [lindex $fields 1]]]
  }
  if {$inst eq "NULL"} {
    # and a slash in a name that the tree builder made from a net's name
    set inst [$block findInst [string map {/ \\/ [ \\[ ] \\]} [lindex $fields 1]]]
  }
  set master [$db findMaster [lindex $fields 2]]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 922 "swap: plan line '$line' names no instance or no master"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight] ||
      [[$old getSite] getName] ne [[$master getSite] getName] ||
      [swap_pins $old] ne [swap_pins $master]} {
    utl::error FLW 923 "swap: [$master getName] is not drawn as [$old getName] is, so [$inst getName] would need new wires"
  }
  if {![$inst swapMaster $master]} {
    utl::error FLW 924 "swap: [$inst getName] refused [$master getName]"
  }
  utl::info FLW 925 "swap: [$inst getName] [$old getName] -> [$master getName]"
  incr count
}
close $handle
if {$count == 0} {
  utl::error FLW 926 "swap: $::env(SWAP_PLAN) holds no swap"
}
utl::info FLW 927 "swap: $count cells swapped, no wire changed"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
