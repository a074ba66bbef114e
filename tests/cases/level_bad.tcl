# ----------------------------------------------------------------------
# level_bad.tcl
# Spoils slice and top databases for level checks
# ----------------------------------------------------------------------

# Usage: openroad -exit -no_init tests/cases/level_bad.tcl with
# LEVEL_SLICE_DB, LEVEL_SLICE_PLACED_DB, LEVEL_TOP_DB and BAD_DIR
# (output folder) set.

proc load {file} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  return $db
}

# ----------------------------------------------------------------------
# Slice
# ----------------------------------------------------------------------

set slice_db [load $::env(LEVEL_SLICE_DB)]
set slice [[$slice_db getChip] getBlock]

# every third LVT logic cell swapped for its SLVT twin
set count 0
foreach inst [$slice getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*_ASAP7_75t_)L$} [$master getName] -> stem]} {
    continue
  }
  if {[incr count] % 3} {
    continue
  }
  set twin [$slice_db findMaster ${stem}SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
  }
}

# one write buffer bank removed, about 5 points of utilization
proc remove_bank {block} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_64x256" && [string match *write_buffer* [$inst getName]]} {
      odb::dbInst_destroy $inst
      return
    }
  }
}

remove_bank $slice
odb::write_db $slice_db $::env(BAD_DIR)/slice_bad.odb

set placed_db [load $::env(LEVEL_SLICE_PLACED_DB)]
remove_bank [[$placed_db getChip] getBlock]
odb::write_db $placed_db $::env(BAD_DIR)/slice_placed_bad.odb

# ----------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------

# the east half of the row pushed 6 um east, widening one channel
set top_db [load $::env(LEVEL_TOP_DB)]
set top [[$top_db getChip] getBlock]
set step [expr {6 * [$top getDbUnitsPerMicron]}]
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "dcs_slice" && [regexp {_([4-7])$} [$inst getName]]} {
    set location [$inst getLocation]
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $location 0] + $step}] [lindex $location 1]
  }
}

odb::write_db $top_db $::env(BAD_DIR)/top_bad.odb
