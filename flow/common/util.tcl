# ----------------------------------------------------------------------
# util.tcl
# Shared floorplan and database procedures
# ----------------------------------------------------------------------

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Rounds down onto a grid that starts at origin.
proc snap_down {value origin grid} {
  return [expr {$origin + floor(($value - $origin) / $grid + 1e-6) * $grid}]
}

# Instances of one master whose names match a pattern, sorted by name
proc find_instances {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Exactly count instances, or stop the flow
proc require_instances {master pattern count} {
  set found [find_instances $master $pattern]
  if {[llength $found] != $count} {
    utl::error FLW 901 "expected $count instances of $master matching $pattern, found [llength $found]"
  }
  return $found
}

# place_macro moves the macro by less than a track so that its pins
# lie on the routing tracks.
proc place_macro_at {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# Ports whose names match a regular expression, ordered by the number
# in their bus index
proc ports_matching {pattern} {
  set found {}
  foreach term [[ord::get_db_block] getBTerms] {
    set name [$term getName]
    if {[regexp $pattern $name]} {
      set bit 0
      regexp {\[([0-9]+)\]$} $name -> bit
      lappend found [list $bit $name]
    }
  }
  return [lmap entry [lsort -integer -index 0 $found] {lindex $entry 1}]
}

# Nearest track of a vertical layer
proc track_x {layer x} {
  global track_origin track_pitch
  if {![info exists track_pitch($layer)]} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set xs [$grid getGridX]
    set track_origin($layer) [microns [lindex $xs 0]]
    set track_pitch($layer) [microns [expr {[lindex $xs 1] - [lindex $xs 0]}]]
  }
  set origin $track_origin($layer)
  set pitch $track_pitch($layer)
  return [expr {$origin + round(($x - $origin) / $pitch) * $pitch}]
}

# Pins in the given order along a horizontal die edge, from x_start
# onwards, one layer after the other from layers, each layer holding
# its pins pitch apart.
proc place_pin_row {pins edge layers x_start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [microns [$die yMax]] : [microns [$die yMin]]}]
  set count [llength $layers]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % $count}]]
    set x [track_x $layer [expr {$x_start + $index * $pitch / $count}]]
    set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    place_pin -pin_name $pin -layer $layer -location [list $x $y] \
      -pin_size [list $width [expr {4 * $width}]] -force_to_die_boundary
    incr index
  }
}

# Every port must have been placed by the floorplan
proc check_pins_placed {} {
  set loose {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
      lappend loose [$term getName]
    }
  }
  if {[llength $loose] > 0} {
    utl::error FLW 902 "ports left without a pin: [lrange $loose 0 20]"
  }
}

# One tie cell for each load, for both constants. Buffer removal after
# the floorplan stage joins the loads of the buffers that a tie cell
# drove, and the stock repair runs only once, ahead of it. The platform's
# tie settings do not reach the later stages, so the cells are named here.
proc repair_ties {} {
  foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
    set library [get_name [get_property [lindex [get_lib_cell $cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
  }
}
