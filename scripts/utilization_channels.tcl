# ----------------------------------------------------------------------
# utilization_channels.tcl
# Slice utilization and channels between slices
# ----------------------------------------------------------------------

set failed 0

proc result {figure value limit ok {note ""}} {
  global failed
  if {$ok eq "info"} {
    set verdict info
  } elseif {$ok} {
    set verdict pass
  } else {
    set verdict fail
    set failed 1
  }
  puts [string trimright [format "%-20s %-34s %10s %8s  %-4s  %s" \
    utilization-channels $figure $value $limit $verdict $note]]
}

proc load {file name} {
  if {![file exists $file]} {
    error "$file: no such database"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $name} {
    error "$file holds [$block getName], not $name"
  }
  return $block
}

# ----------------------------------------------------------------------
# Slice utilization
# ----------------------------------------------------------------------

# Cells, taps and macros over the core, fill and decap left out
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE_SPACER"} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set units [$block getDbUnitsPerMicron]
  set core_box [$block getCoreArea]
  set core [expr {double([$core_box dx]) * [$core_box dy]}]
  return [list [expr {100.0 * $used / $core}] [expr {$used / $units / $units}] [expr {$core / $units / $units}]]
}

# The outline is sized for 53% once the scan flip-flops are in, and the
# figure is taken after placement, ahead of the clock tree, the gate
# clones and the hold buffers. Sizing and buffering move the cell area
# by a few percent from stage to stage, so 2 points either way (about
# 590 um2 of this core) are allowed. A larger change means that the
# logic no longer fits the sizing, and the outline is sized again.
lassign [utilization [load $::env(LEVEL_SLICE_PLACED_DB) dcs_slice]] placed used core
result utilization_slice_pct [format %.1f $placed] 53+-2 \
  [expr {abs($placed - 53.0) <= 2.0}] [format "after placement, %.0f of %.0f um2" $used $core]

# The routed figure is reported beside it and has no limit of its own.
lassign [utilization [load $::env(LEVEL_SLICE_DB) dcs_slice]] routed used core
result utilization_slice_routed_pct [format %.1f $routed] - info [format "routed, %.0f of %.0f um2" $used $core]

# ----------------------------------------------------------------------
# Channels
# ----------------------------------------------------------------------

# Slices that stand side by side, overlapping in y, leave a channel
# between them.
set top [load $::env(LEVEL_TOP_DB) dcs]
set boxes {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] ne "dcs_slice"} {
    continue
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
}
if {[llength $boxes] < 2} {
  error "the top holds [llength $boxes] dcs_slice instances"
}
set boxes [lsort -integer -index 0 $boxes]

set units [$top getDbUnitsPerMicron]
set channels 0
foreach left [lrange $boxes 0 end-1] right [lrange $boxes 1 end] {
  lassign $left  x0 y0 x1 y1 west
  lassign $right u0 v0 u1 v1 east
  if {$v0 >= $y1 || $y0 >= $v1} {
    continue
  }
  incr channels
  set width [expr {double($u0 - $x1) / $units}]
  result channel_${west}_${east}_um [format %.3f $width] <=10 \
    [expr {$width >= 0.0 && $width <= 10.0}] [expr {$width < 0.0 ? "overlap" : ""}]
}
if {$channels != [llength $boxes] - 1} {
  result channels_count $channels ==[expr {[llength $boxes] - 1}] 0 "slices do not stand in one row"
}

exit $failed
