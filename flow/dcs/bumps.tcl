# ----------------------------------------------------------------------
# bumps.tcl
# Bump feed points on the M9 straps, as TOML
# ----------------------------------------------------------------------

# Runs after the grid is built (POST_PDN_TCL), or on its own:
#   DCS_ODB=... DCS_BUMPS=... DCS_SLICE_LEF=... openroad -exit flow/dcs/bumps.tcl

# ORFS sources its hooks inside a procedure. Run at global level instead,
# so that the settings are seen below.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] setup.tcl]

if {[ord::get_db_block] eq "NULL"} {
  read_db $::env(DCS_ODB)
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# M9 straps
# ----------------------------------------------------------------------

set straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      dict lappend straps $net_name [list [microns [$box xMin]] [microns [$box xMax]] \
                                       [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
}

# ----------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------

# Every strap of the bump's net under its pad is fed at five points
# across the pad.
set half   [expr {$bump_pad / 2}]
set points [dict create VDD {} VSS {}]
for {set column 0} {$column < $bump_columns} {incr column} {
  for {set row 0} {$row < $bump_rows} {incr row} {
    set x   [expr {$bump_x0 + $column * $bump_pitch}]
    set y   [expr {$bump_y0 + $row * $bump_pitch}]
    set net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set fed 0
    foreach strap [dict get $straps $net] {
      lassign $strap left right bottom top
      if {$right < $x - $half || $left > $x + $half} {
        continue
      }
      foreach step {-2 -1 0 1 2} {
        set point_y [expr {$y + $step * $half / 2.5}]
        if {$point_y >= $bottom && $point_y <= $top} {
          dict lappend points $net [format {["M9", %.3f, %.3f]} [expr {($left + $right) / 2}] $point_y]
          set fed 1
        }
      }
    }
    if {!$fed} {
      utl::error FLW 931 "bump at $x $y has no $net strap under its pad"
    }
  }
}

# ----------------------------------------------------------------------
# TOML
# ----------------------------------------------------------------------

set out [expr {[info exists ::env(DCS_BUMPS)] ? $::env(DCS_BUMPS) : "$::env(RESULTS_DIR)/dcs_bumps.toml"}]
set file [open $out w]
puts $file "# $bump_columns x $bump_rows bumps, $bump_pitch um apart, $bump_pad um pads on the M9 straps"
puts $file "\[power\]"
foreach net {VDD VSS} {
  puts $file "sources.$net = \["
  puts $file "  [join [dict get $points $net] ",\n  "]"
  puts $file "\]"
}
close $file
utl::info FLW 932 "[expr {$bump_columns * $bump_rows}] bumps, [llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points in $out"
