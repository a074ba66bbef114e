# ----------------------------------------------------------------------
# floorplan.tcl
# Slice row, top pins and cell fences
# ----------------------------------------------------------------------

# ORFS sources its hooks inside a procedure. Run at global level instead,
# so that the procedures below see the settings.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] .. common util.tcl]
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

set slices [require_instances dcs_slice u_slice_* $slice_count]
foreach inst $slices {
  regexp {([0-9]+)$} [$inst getName] -> index
  place_macro_at $inst {*}[slice_origin $index] R0
}

# ----------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------

# The top's cells live in the strip and the north band, so the rows
# beside and between the slices go and the channels stay plain. The
# strip's top rail lay on the edge of the slice halo, where the grid
# puts no via, so it was fed only in the channels (t09: 39.9% static
# drop along it). The row on either side of the halo goes too.
set cut_bottom [dbu [expr {$strip_top - $row_height}]]
set cut_top    [dbu [expr {$band_bottom + $row_height}]]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $cut_bottom && [$box yMin] < $cut_top} {
    odb::dbRow_destroy $row
  }
}

# ----------------------------------------------------------------------
# HBM and L2 pins
# ----------------------------------------------------------------------

# Each HBM and L2 port sits on its die edge straight across from the
# slice pin on its net, on the same layer and with the same size.
set die [$block getDieArea]
foreach inst $slices {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      if {![regexp {^(hbm|l2)[0-7]_} $name -> side]} {
        continue
      }
      set shape [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
      set layer [[$shape getTechLayer] getName]
      set box   [$iterm getBBox]
      set x     [microns [$box xCenter]]
      set width [microns [$box dx]]
      set depth [microns [$box dy]]
      if {$side eq "hbm"} {
        set y [expr {[microns [$die yMax]] - $depth / 2}]
      } else {
        set y [expr {[microns [$die yMin]] + $depth / 2}]
      }
      place_pin -pin_name $name -layer $layer -location [list $x $y] \
        -pin_size [list $width $depth] -force_to_die_boundary
    }
  }
}

# ----------------------------------------------------------------------
# Clock and reset pins
# ----------------------------------------------------------------------

set centre [track_x M5 [expr {$die_width / 2}]]
place_pin -pin_name clk -layer M5 -location [list $centre 0.096] \
  -pin_size {0.024 0.192} -force_to_die_boundary
place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 0.192}] 0.096] \
  -pin_size {0.024 0.192} -force_to_die_boundary

# ----------------------------------------------------------------------
# TAP and scan pins
# ----------------------------------------------------------------------

# West edge, centred on the strip beside the cluster, in chain order
set west_pins {tap_tck tap_tms tap_tdi tap_tdo tap_trst_n scan_mode scan_en}
for {set chain 0} {$chain < 64} {incr chain} {
  lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set pitch 0.192
set span  [expr {[llength $west_pins] * $pitch}]
set y     [expr {[snap_up [expr {($strip_top + $core_inset - $span) / 2}] 0.048] + 0.012}]
foreach name $west_pins {
  place_pin -pin_name $name -layer M4 -location [list 0.096 $y] \
    -pin_size {0.192 0.024} -force_to_die_boundary
  set y [expr {$y + $pitch}]
}

check_pins_placed

# ----------------------------------------------------------------------
# Cell fences
# ----------------------------------------------------------------------

# The fences steer global placement only; place.tcl removes them.
proc fence {name box units} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box {dbu $value}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[lindex [split [$inst getName] /] 0] in $units} {
      $group addInst $inst
      incr members
    }
  }
  utl::info FLW 930 "fence $name holds $members cells"
}

set core_right  [expr {$die_width - $core_inset}]
set link_bottom [expr {$strip_top - $link_band}]
foreach inst $slices {
  regexp {([0-9]+)$} [$inst getName] -> index
  lassign [slice_origin $index] x
  set left  [expr {max($core_inset, $x - $channel / 2)}]
  set right [expr {min($core_right, $x + $slice_width + $channel / 2)}]
  fence link_$index [list $left $link_bottom $right $strip_top] u_link_$index
}
fence cluster [list $core_inset $core_inset [expr {$core_inset + $cluster_width}] $link_bottom] \
  $cluster_units
