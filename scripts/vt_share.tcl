# ----------------------------------------------------------------------
# vt_share.tcl
# SLVT share of cells per level and block
# ----------------------------------------------------------------------

set failed 0

proc result {figure value limit ok {note ""}} {
  global failed
  if {!$ok} {
    set failed 1
  }
  puts [string trimright [format "%-20s %-34s %10s %8s  %-4s  %s" \
    vt-share $figure $value $limit [expr {$ok ? "pass" : "fail"}] $note]]
}

# Cells of each flavour in one database, and its blocks by master.
# Taps, fill and decap carry no logic, so they are left out of the
# count, as are macros and hardened blocks.
proc survey {file} {
  if {![file exists $file]} {
    error "$file: no such database"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set cells [dict create L 0 R 0 SL 0]
  set blocks [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      dict incr blocks [$master getName]
      continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* [$master getType]]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      error "$file: [$inst getName] is a [$master getName], whose flavour is not known"
    }
    dict incr cells $flavour
  }
  return [list [$block getName] $cells $blocks]
}

# ----------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------

lassign [survey $::env(LEVEL_SLICE_DB)] slice_name slice_cells
lassign [survey $::env(LEVEL_TOP_DB)] top_name top_cells top_blocks
if {$slice_name ne "dcs_slice" || $top_name ne "dcs"} {
  error "expected the databases of dcs_slice and dcs, got $slice_name and $top_name"
}
if {![dict exists $top_blocks dcs_slice]} {
  error "the top database holds no dcs_slice instance"
}
set copies [dict get $top_blocks dcs_slice]

set slice_slvt  [dict get $slice_cells SL]
set slice_total [tcl::mathop::+ {*}[dict values $slice_cells]]
set top_slvt    [dict get $top_cells SL]
set top_total   [tcl::mathop::+ {*}[dict values $top_cells]]

# ----------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------

set slice_share [expr {100.0 * $slice_slvt / max(1, $slice_total)}]
result slvt_share_slice_pct [format %.1f $slice_share] <=32 [expr {$slice_share <= 32.0}] \
  "$slice_slvt of $slice_total cells"

set top_share [expr {100.0 * $top_slvt / max(1, $top_total)}]
result slvt_share_top_pct [format %.1f $top_share] <=32 [expr {$top_share <= 32.0}] \
  "$top_slvt of $top_total cells, slices aside"

set block_slvt  [expr {$copies * $slice_slvt + $top_slvt}]
set block_total [expr {$copies * $slice_total + $top_total}]
set block_share [expr {100.0 * $block_slvt / max(1, $block_total)}]
result slvt_share_block_pct [format %.1f $block_share] <=32 [expr {$block_share <= 32.0}] \
  "$block_slvt of $block_total cells, $copies slices and the top"

exit $failed
