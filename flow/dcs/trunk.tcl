# ----------------------------------------------------------------------
# trunk.tcl
# Clock trunk arms and their balance
# ----------------------------------------------------------------------

# Segments of one arm from x0 to x1, each at most step long
proc trunk_segments {x0 x1 step} {
  return [expr {max(1, int(ceil(abs($x1 - $x0) / $step - 0.05)))}]
}

# The arms from x to each tap, west to east, as the builder splits the
# taps in halves: one list a tap of {segments length} pairs, from the
# root down.
proc trunk_paths {x taps step} {
  if {[llength $taps] == 1} {
    set length [expr {abs([lindex $taps 0] - $x)}]
    return [list [list [list [trunk_segments $x [lindex $taps 0] $step] $length]]]
  }
  set half [expr {[llength $taps] / 2}]
  set paths {}
  foreach part [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] {
    set node_x [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    set arm {}
    if {[llength $part] > 1} {
      set arm [list [list [trunk_segments $x $node_x $step] [expr {abs($node_x - $x)}]]]
    }
    foreach path [trunk_paths $node_x $part $step] {
      lappend paths [concat $arm $path]
    }
  }
  return $paths
}

# Every tap must see the same buffers and the same segment lengths,
# within tolerance. Returns the first difference found, or nothing.
proc trunk_fault {paths tolerance} {
  set first [lindex $paths 0]
  set index 0
  foreach path $paths {
    if {[llength $path] != [llength $first]} {
      return "tap $index has [llength $path] arms, tap 0 has [llength $first]"
    }
    foreach arm $path reference $first {
      lassign $arm segments length
      lassign $reference reference_segments reference_length
      if {$segments != $reference_segments} {
        return "tap $index has an arm of $segments segments where tap 0 has $reference_segments"
      }
      set piece [expr {double($length) / $segments}]
      set reference_piece [expr {double($reference_length) / $reference_segments}]
      if {abs($piece - $reference_piece) > $tolerance} {
        return [format "tap %d has segments of %.3f where tap 0 has %.3f" $index $piece $reference_piece]
      }
    }
    incr index
  }
  return ""
}
