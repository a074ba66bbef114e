# ----------------------------------------------------------------------
# straps.tcl
# More M7 supply straps over the slices, between the grid's own
# ----------------------------------------------------------------------

# The top's signals route on M1 to M7, but none crosses a slice on M7,
# so the core grid's M7 straps (0.544 um, 4.32 um pitch, one VDD and one
# VSS) can take a second pair there. Each new strap stands in the middle
# of a gap between two of the grid's straps, 0.536 um from each, spans
# the slice's height, and joins the slice's M6 pins and the M8 mesh of
# its net with the grid's own via arrays.

proc straps_add {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set m6 [$tech findLayer M6]
  set m7 [$tech findLayer M7]
  set m8 [$tech findLayer M8]
  set via67 [$block findVia via6_7_544_288_4_7_78_78]
  set via78 [$block findVia via7_8_544_1900_24_7_78_78]
  if {$via67 eq "NULL" || $via78 eq "NULL"} {
    error "straps: the grid's M6-M7 or M7-M8 via array is missing"
  }
  set width 544
  set half [expr {$width / 2}]
  # M7 and M8 shapes of each supply net
  foreach name {VDD VSS} {
    set net($name) [$block findNet $name]
    set m7x($name) {}
    set m8y($name) {}
    foreach swire [$net($name) getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} { continue }
        if {[$box getTechLayer] eq $m7 && [$box getDX] == $width} {
          lappend m7x($name) [$box xMin]
        } elseif {[$box getTechLayer] eq $m8} {
          lappend m8y($name) [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
        }
      }
    }
    set m7x($name) [lsort -integer -unique $m7x($name)]
  }
  set count 0
  set vias 0
  set taken 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dcs_slice"} { continue }
    set bbox [$inst getBBox]
    if {[$inst getOrient] ne "R0"} {
      error "straps: [$inst getName] is placed [$inst getOrient], not R0"
    }
    lassign [$inst getOrigin] ox oy
    foreach {name other} {VDD VSS VSS VDD} {
      # the slice's M6 pins of this net, in the top's coordinates
      set pins {}
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ne $name} { continue }
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach geometry [$mpin getGeometry] {
            if {[$geometry getTechLayer] ne $m6} { continue }
            lappend pins [list [expr {$ox + [$geometry xMin]}] [expr {$oy + [$geometry yMin]}] \
                            [expr {$ox + [$geometry xMax]}] [expr {$oy + [$geometry yMax]}]]
          }
        }
      }
      if {[llength $pins] == 0} {
        error "straps: [$inst getName] has no M6 pin of $name"
      }
      set swire [odb::dbSWire_create $net($name) ROUTED]
      # a new strap of NAME sits 1.08 um after each grid strap of OTHER
      foreach x $m7x($other) {
        set left [expr {$x + 1080}]
        set centre [expr {$left + $half}]
        if {$left < [$bbox xMin] + 1080 || $left + $width > [$bbox xMax] - 1080} { continue }
        # a strap of either net stands there or too near (a second run)
        set near 0
        foreach existing [concat $m7x(VDD) $m7x(VSS)] {
          if {abs($existing - $left) < $width + 536} { set near 1; break }
        }
        if {$near} { incr taken; continue }
        odb::dbSBox_create $swire $m7 $left [$bbox yMin] [expr {$left + $width}] [$bbox yMax] STRIPE
        incr count
        foreach pin $pins {
          lassign $pin px0 py0 px1 py1
          if {$centre - $half < $px0 || $centre + $half > $px1} { continue }
          odb::dbSBox_create $swire $via67 $centre [expr {($py0 + $py1) / 2}] STRIPE
          incr vias
        }
        foreach strap $m8y($name) {
          lassign $strap sy0 sy1 sx0 sx1
          if {$sy0 < [$bbox yMin] || $sy1 > [$bbox yMax] || $centre - $half < $sx0 || $centre + $half > $sx1} { continue }
          odb::dbSBox_create $swire $via78 $centre [expr {($sy0 + $sy1) / 2}] STRIPE
          incr vias
        }
      }
    }
  }
  if {$count == 0} {
    error "straps: no strap added, $taken places taken already"
  }
  utl::info FLW 940 "straps: $count M7 straps and $vias via arrays over the slices, $taken places taken already"
}
straps_add
