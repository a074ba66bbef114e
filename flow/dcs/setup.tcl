# ----------------------------------------------------------------------
# setup.tcl
# Top sizes from the slice outline, and parasitics
# ----------------------------------------------------------------------

# config.mk runs this file in tclsh for the die and core. In OpenROAD
# every stage reads it (LAYER_PARASITICS_FILE), and so do the floorplan,
# grid and bump scripts.

# ----------------------------------------------------------------------
# Slice outline
# ----------------------------------------------------------------------

set slice_width  ""
set slice_height ""
set lef [open $::env(DCS_SLICE_LEF) r]
while {[gets $lef line] >= 0} {
  if {[regexp {^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $line -> slice_width slice_height]} {
    break
  }
}
close $lef
if {$slice_width eq ""} {
  error "no SIZE in $::env(DCS_SLICE_LEF)"
}

# ----------------------------------------------------------------------
# Floorplan rules
# ----------------------------------------------------------------------

set slice_count   8
set channel       5.0
set side_margin   3.0
set north_margin  5.0
set strip_height  41.0
set core_inset    1.08
set row_height    0.27
set slice_halo    0.54

# Slices step on 0.576 um, a common multiple of the M3 to M7 track
# pitches, so every slice pin lies on a top track.
set pin_grid      0.576

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# ----------------------------------------------------------------------
# Derived sizes
# ----------------------------------------------------------------------

set slice_pitch [snap_up [expr {$slice_width + $channel}] $pin_grid]
set slice_x0    [snap_up $side_margin $pin_grid]
set slice_y     [expr {$core_inset + [snap_up [expr {$strip_height - $core_inset}] $row_height]}]
set slice_top   [expr {$slice_y + $slice_height}]

set die_width   [expr {2 * $slice_x0 + ($slice_count - 1) * $slice_pitch + $slice_width}]
set die_height  [expr {$slice_top + $north_margin}]
set die_area    [format "0 0 %.3f %.3f" $die_width $die_height]
set core_area   [format "%.3f %.3f %.3f %.3f" $core_inset $core_inset \
                   [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]

# the strip and the north band hold the top's cells
set strip_top   [expr {$slice_y - $slice_halo}]
set band_bottom [expr {$slice_top + $slice_halo}]

proc slice_origin {index} {
  return [list [expr {$::slice_x0 + $index * $::slice_pitch}] $::slice_y]
}

# ----------------------------------------------------------------------
# Cell fences
# ----------------------------------------------------------------------

# Each link stage is fenced in the strip's upper band under its own
# slice, next to the slice's codec pins.
set link_band     10.0

# Codec, configuration decoder, MBIST controller and TAP share the west
# end below the link band. The reset synchronizer stays free, so that it
# settles between the rst_n pin and its loads. At 60 um wide, the top
# of RTL revision r3 placed its codec at 98.6% of a 20 um square after
# the tree's repair, and global routing still overflowed there after 60
# extra iterations (t18); at 90 um the densest such square holds 52%.
# TOP_CLUSTER_WIDTH (um) sets another width.
set cluster_units {u_codec u_config u_mbist u_tap}
set cluster_width [expr {[info exists ::env(TOP_CLUSTER_WIDTH)] ? $::env(TOP_CLUSTER_WIDTH) : 90.0}]

# ----------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------

# A 50 um grid centred on the die, VDD and VSS in a checkerboard. Each
# bump is a 16 um pad on the M9 straps.
set bump_pitch   50.0
set bump_pad     16.0
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows    [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0      [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0      [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the flow's drop
# analysis (PSM-0021); they get the extraction rules' values.
if {[info commands set_layer_rc] ne ""} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# tclsh setup.tcl NAME prints one setting
if {[info exists argv0] && [file tail $argv0] eq "setup.tcl" && $argc > 0} {
  puts [set [lindex $argv 0]]
}
