# ----------------------------------------------------------------------
# clock_pre.tcl
# Clock trunk of the top ahead of the tree
# ----------------------------------------------------------------------

# ORFS sources its hooks inside a procedure. Run at global level instead,
# so that the procedures below see the settings.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}
source [file join [file dirname [info script]] .. common clock.tcl]

# The stock tree over the 8:1 strip reached 1.7 ns of insertion and
# 730 ps of skew, with long-wire repeaters on some branches only. The
# trunk is built here instead: a binary tree along the strip from the
# clk pin to one tap beside each slice's clock pin, every path the same
# sequence of buffers and wire lengths. Each tap drives its slice and
# the top's sinks nearest to it, and the tree builder then makes the
# local tree of each tap, balanced to the slice view's latency.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set root [[$block findBTerm clk] getNet]
set trunk_y [expr {round(30.0 * $units)}]

# taps at the slices' clock pins, west to east
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcs_slice"} {
    lappend taps [list [lindex [iterm_center [$inst findITerm clk]] 0] [$inst getName]]
  }
}
set taps [lsort -integer -index 0 $taps]
if {[llength $taps] != 8} {
  utl::error FLW 965 "clock: [llength $taps] slices found, 8 expected"
}

proc trunk_buffer {name x input} {
  global block trunk_master trunk_y
  set buffer [odb::dbInst_create $block $trunk_master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] $trunk_y
  $buffer setPlacementStatus PLACED
  return $net
}

# The sinks move to the taps before the trunk takes the root net.
set sinks [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $sinks {
  $iterm disconnect
}

# Level 1 arms are 400 um long, so each has a repeater halfway. Level
# 2 arms are 200 um and the taps 100 um from their level 2 node.
set tap_nets {}
set slice_nets {}
set tap_xs [lmap tap $taps {lindex $tap 0}]
set root_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs end]) / 2.0}]
foreach half {0 1} {
  set quarter [lrange $tap_xs [expr {4 * $half}] [expr {4 * $half + 3}]]
  set level1_x [expr {([lindex $quarter 0] + [lindex $quarter end]) / 2.0}]
  set repeater [trunk_buffer clk_trunk_r$half [expr {($root_x + $level1_x) / 2.0}] $root]
  set level1 [trunk_buffer clk_trunk_1_$half $level1_x $repeater]
  foreach pair {0 1} {
    set pair_xs [lrange $quarter [expr {2 * $pair}] [expr {2 * $pair + 1}]]
    set level2 [trunk_buffer clk_trunk_2_${half}_$pair [expr {([lindex $pair_xs 0] + [lindex $pair_xs 1]) / 2.0}] $level1]
    foreach tap_x $pair_xs {
      set index [lsearch -integer $tap_xs $tap_x]
      lappend tap_nets [trunk_buffer clk_tap_$index $tap_x $level2]
      lappend slice_nets $level2
    }
  }
}

# Each sink goes on its nearest tap. A slice's clock pin goes on the
# level 2 node ahead of its tap instead, because the tree builder
# balanced the pin against the tap's flops and left out the slice's own
# latency of about 330 ps; the slice's flops were then clocked 250 to
# 380 ps after the top's.
foreach iterm $sinks {
  set x [lindex [iterm_center $iterm] 0]
  set best 0
  for {set index 1} {$index < 8} {incr index} {
    if {abs([lindex $tap_xs $index] - $x) < abs([lindex $tap_xs $best] - $x)} {
      set best $index
    }
  }
  if {[[[$iterm getInst] getMaster] getName] eq "dcs_slice"} {
    $iterm connect [lindex $slice_nets $best]
  } else {
    $iterm connect [lindex $tap_nets $best]
  }
}
utl::info FLW 966 "clock: trunk of 14 buffers, [llength $sinks] sinks on 8 taps"

# The tree builder makes trees for the listed nets only, so the tck net
# of the TAP is listed too.
set tree_nets [concat [lmap net $tap_nets {$net getName}] [[[$block findBTerm tap_tck] getNet] getName]]
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
