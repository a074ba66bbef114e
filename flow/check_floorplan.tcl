# ----------------------------------------------------------------------
# check_floorplan.tcl
# Floorplan and scan targets of a placed slice
# ----------------------------------------------------------------------

# Usage: openroad -exit -no_init flow/check_floorplan.tcl
# with CHECK_DB (placed slice) and CHECK_CONFIG (its config.mk) set.
# CHECK_LEGALIZE=1 legalizes a globally placed database first, so that
# the keep-outs are judged where the cells will stand.

set failures {}
set open {}
set checked 0

# A miss whose key stands in signoff/pending is reported as open, as the
# sign-off command does with its own items.
set pending {}
if {[file exists signoff/pending]} {
  set file [open signoff/pending]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^([^#\s]\S*)\s} $line -> key]} {
      lappend pending $key
    }
  }
  close $file
}

proc judge {ok what {key ""}} {
  global failures open checked pending
  incr checked
  if {$ok} {
    return
  }
  if {$key ne "" && $key in $pending} {
    lappend open $what
    puts "OPEN  $what (pending: $key)"
  } else {
    lappend failures $what
    puts "FAIL  $what"
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

if {[info exists ::env(CHECK_LEGALIZE)] && $::env(CHECK_LEGALIZE)} {
  detailed_placement
}
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
  global units
  return [expr {double($value) / $units}]
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# Cells, taps and macros over the core, as the slice was sized
set cell_area  0.0
set macro_area 0.0
set macros {}
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER}} {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {^(DFF|SDF)} [$master getName]]} {
    lappend flops $inst
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  $utilization $cell_area $macro_area $core_area]
judge [expr {$utilization >= 50.0 && $utilization <= 58.0}] \
  [format "utilization %.1f%% outside 50%% to 58%%" $utilization] slice-utilization

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core_x0 [$core xMin]
set core_x1 [$core xMax]
set core_y0 [$core yMin]
set core_y1 [$core yMax]
set centre_x [expr {($core_x0 + $core_x1) / 2}]
set row_slack [expr {round(0.27 * $units)}]

judge [expr {[llength $macros] == 6}] "expected 6 macros, found [llength $macros]"

# The side of a macro that carries its signal pins, after orientation
proc pin_side {inst} {
  set box [$inst getBBox]
  set pin_x 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      continue
    }
    incr pin_x [expr {$x - ([$box xMin] + [$box xMax]) / 2}]
    incr count
  }
  if {$count == 0} {
    return none
  }
  return [expr {$pin_x > 0 ? "east" : "west"}]
}

foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  set side [expr {([$box xMin] + [$box xMax]) / 2 < $centre_x ? "west" : "east"}]
  set facing [expr {$side eq "west" ? "east" : "west"}]
  judge [expr {[pin_side $inst] eq $facing}] "$name in the $side half has its pins facing [pin_side $inst]"

  # write buffers north, return buffers south, map and register file between
  set near_north [expr {$core_y1 - [$box yMax] <= $row_slack}]
  set near_south [expr {[$box yMin] - $core_y0 <= $row_slack}]
  if {[string match *write_buffer* $name]} {
    judge $near_north "$name does not stand against the north edge"
  } elseif {[string match *return_buffer* $name]} {
    judge $near_south "$name does not stand against the south edge"
  } else {
    judge [expr {!$near_north && !$near_south}] "$name does not stand in the band between the rows"
  }
}

# Keep-out: no standard cell within a site row of a macro
set halo [expr {round(1.0 * $units)}]
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
judge [expr {$intruders == 0}] "$intruders cells inside the 1 um keep-out of a macro"

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

set die_y0 [$die yMin]
set die_y1 [$die yMax]
set die_centre [expr {([$die xMin] + [$die xMax]) / 2}]
set top_layer_order [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
set wrong_edge {}
set wrong_layer {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [$bpin getBBox]
    set edge other
    if {[$box yMax] >= $die_y1} {
      set edge north
    } elseif {[$box yMin] <= $die_y0} {
      set edge south
    }
    set want [expr {[string match hbm_* $name] ? "north" : "south"}]
    if {$edge ne $want} {
      lappend wrong_edge $name
    }
    foreach shape [$bpin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_layer_order} {
        lappend wrong_layer $name
      }
    }
    if {$name in {clk rst_n}} {
      set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $die_centre)}]
      judge [expr {$offset <= 10 * $units}] "$name lies [um $offset] um from the centre of the south edge"
    }
  }
}
judge [expr {[llength $wrong_edge] == 0}] "pins on the wrong edge: [lrange $wrong_edge 0 4]"
judge [expr {[llength $wrong_layer] == 0}] "pins above M6: [lrange $wrong_layer 0 4]"

# ----------------------------------------------------------------------
# Scan and routing settings
# ----------------------------------------------------------------------

# Every flip-flop but the reset synchronizer's is a scan flip-flop.
set plain {}
foreach inst $flops {
  if {![string match SDF* [[$inst getMaster] getName]] &&
      ![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
judge [expr {[llength $flops] > 0 && [llength $plain] == 0}] \
  "[llength $plain] flip-flops are not scan flip-flops: [lrange $plain 0 2]"

set config [open $::env(CHECK_CONFIG)]
set settings [read $config]
close $config
judge [regexp -line {^export MAX_ROUTING_LAYER\s*=\s*M6\s*$} $settings] "the flow's top routing layer is not M6"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts "check_floorplan: [expr {$checked - [llength $failures] - [llength $open]}] passed,\
  [llength $open] open, [llength $failures] failed"
if {[llength $failures] > 0} {
  exit 1
}
