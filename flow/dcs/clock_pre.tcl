# ----------------------------------------------------------------------
# clock_pre.tcl
# Clock trunk, slice taps and delay lines of the top
# ----------------------------------------------------------------------

# ORFS sources its hooks inside a procedure. Run at global level instead,
# so that the procedures below see the settings.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}
source [file join [file dirname [info script]] .. common clock.tcl]
source [file join [file dirname [info script]] trunk.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set root [[$block findBTerm clk] getNet]

# Global routing reads the layer range that the floorplan stored, so the
# clock nets above the leaves are moved to M6 and M7 here. Their wires
# are estimated on M6 instead of the platform's 51 ohm/um.
set_routing_layers -clock $::env(CLOCK_ROUTING_LAYERS)
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# ----------------------------------------------------------------------
# Slices and sinks
# ----------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcs_slice"} {
    lappend slices [list [lindex [iterm_center [$inst findITerm clk]] 0] $inst]
  }
}
set slices [lsort -integer -index 0 $slices]
if {[llength $slices] != 8} {
  utl::error FLW 965 "clock: [llength $slices] slices found, 8 expected"
}
set tap_xs [lmap slice $slices {lindex $slice 0}]

set sinks [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
foreach iterm $sinks {
  $iterm disconnect
}

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# A binary tree from the clk pin along the strip to one tap under each
# slice's clock pin. Every arm is cut into equal segments of at most
# CLOCK_TRUNK_STEP_UM, so every path from the pin to a tap has the same
# buffers and the same wire lengths.
set trunk_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set trunk_y [expr {round($::env(CLOCK_TRUNK_Y_UM) * $units)}]
set trunk_step [expr {$::env(CLOCK_TRUNK_STEP_UM) * $units}]
set trunk_nets {}
set trunk_count 0

proc place_buffer {master name x y input} {
  global block
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}

proc trunk_buffer {name x input} {
  global trunk_master trunk_y trunk_nets trunk_count
  set net [place_buffer $trunk_master $name $x $trunk_y $input]
  lappend trunk_nets $net
  incr trunk_count
  return $net
}

# repeaters from x0 to x1, the last one at x1
proc trunk_arm {name x0 x1 input} {
  global trunk_step
  set segments [trunk_segments $x0 $x1 $trunk_step]
  set net $input
  for {set segment 1} {$segment <= $segments} {incr segment} {
    set x [expr {$x0 + ($x1 - $x0) * $segment / double($segments)}]
    set net [trunk_buffer ${name}_$segment $x $net]
  }
  return $net
}

# Splits the taps in halves down to one tap, and returns the tap nets
# from west to east.
proc trunk_branch {name x input taps} {
  if {[llength $taps] == 1} {
    return [list [trunk_arm ${name} $x [lindex $taps 0] $input]]
  }
  set half [expr {[llength $taps] / 2}]
  set nets {}
  foreach part [list [lrange $taps 0 [expr {$half - 1}]] [lrange $taps $half end]] side {w e} {
    set node_x [expr {([lindex $part 0] + [lindex $part end]) / 2.0}]
    set node $input
    if {[llength $part] > 1} {
      set node [trunk_arm ${name}$side $x $node_x $input]
    }
    lappend nets {*}[trunk_branch ${name}$side $node_x $node $part]
  }
  return $nets
}

set root_x [expr {([lindex $tap_xs 0] + [lindex $tap_xs end]) / 2.0}]

# The trunk balances the taps only when the slices stand at one pitch:
# with a slice moved by a fraction of a step, two arms get different
# segment counts (DR-44). Segments may differ by a site.
set fault [trunk_fault [trunk_paths $root_x $tap_xs $trunk_step] [expr {0.054 * $units}]]
if {$fault ne ""} {
  utl::error FLW 967 "clock: the trunk is not balanced: $fault"
}
set root_net [trunk_buffer clk_trunk $root_x $root]
set tap_nets [trunk_branch clk_trunk_ $root_x $root_net $tap_xs]

# ----------------------------------------------------------------------
# Slice taps and delay lines
# ----------------------------------------------------------------------

# A slice's clock pin hangs on its tap. The top's registers under the
# slice hang on a delay line behind the same tap, so that they are
# clocked as late as the slice's own registers, whose latency the
# slice's view gives. The line is the same under every slice.
set delay_master [[ord::get_db] findMaster $::env(CLOCK_DELAY_BUFFER)]
set delay_stages $::env(CLOCK_DELAY_STAGES)
set line_nets {}
foreach slice $slices tap_net $tap_nets index {0 1 2 3 4 5 6 7} {
  lassign $slice x inst
  [$inst findITerm clk] connect $tap_net
  set net $tap_net
  for {set stage 0} {$stage < $delay_stages} {incr stage} {
    set net [place_buffer $delay_master clk_line_${index}_$stage \
               [expr {$x - (2 + $stage) * $units}] $trunk_y $net]
  }
  lappend line_nets $net
}

# Roots of the local trees: one for each link stage, and one for the
# west cluster on the first line
set local_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_BUFFER)]
set link_nets {}
foreach net $line_nets index {0 1 2 3 4 5 6 7} {
  lappend link_nets [place_buffer $local_master clk_link_$index \
                       [expr {[lindex $tap_xs $index] + 2 * $units}] $trunk_y $net]
}
set cluster_net [place_buffer $local_master clk_cluster \
                   [expr {[lindex $tap_xs 0] - 20 * $units}] $trunk_y [lindex $line_nets 0]]

# The lockup latches open on the falling edge, which reaches the leaves
# about 65 ps after the rising one at SS. Each slice's latches get a
# small tree of their own from the line's end, shallower than the link
# stage's.
set lockup_nets {}
foreach net $line_nets index {0 1 2 3 4 5 6 7} {
  lappend lockup_nets [place_buffer $delay_master clk_lockup_$index \
                         [expr {[lindex $tap_xs $index] + 8 * $units}] $trunk_y $net]
}

set cluster_x [expr {[lindex $tap_xs 0] + ([lindex $tap_xs 1] - [lindex $tap_xs 0]) / 2.0}]
set counts [dict create cluster 0 lockup 0]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq "dcs_slice"} {
    continue
  }
  set x [lindex [iterm_center $iterm] 0]
  set best 0
  for {set index 1} {$index < 8} {incr index} {
    if {abs([lindex $tap_xs $index] - $x) < abs([lindex $tap_xs $best] - $x)} {
      set best $index
    }
  }
  if {[regexp {^u_link_([0-7])/} [$inst getName] -> index]} {
    set best $index
  } elseif {[string match DLL* [[$inst getMaster] getName]]} {
    $iterm connect [lindex $lockup_nets $best]
    dict incr counts lockup
    continue
  } elseif {$x < $cluster_x} {
    $iterm connect $cluster_net
    dict incr counts cluster
    continue
  }
  $iterm connect [lindex $link_nets $best]
  dict incr counts $best
}
utl::info FLW 966 "clock: trunk of $trunk_count buffers, $delay_stages delay stages a slice, sinks $counts"

# ----------------------------------------------------------------------
# Routing rule
# ----------------------------------------------------------------------

# The trunk nets run on M6 and M7 at the normal width with twice the
# spacing. The technology allows only widths of 0.032 um and 0.16 um and
# up on these layers, and the deck flags a via narrower than its wire
# (DR-43), so the rule widens the space and not the wire.
create_ndr -name clock_trunk -spacing {M6 0.08 M7 0.08} -width {M6 0.032 M7 0.032}
set trunk_rule [$block findNonDefaultRule clock_trunk]
foreach net [concat $trunk_nets $tap_nets] {
  $net setNonDefaultRule $trunk_rule
}

# The tree builder makes trees for the listed nets only, so the tck net
# of the TAP is listed too. Its long-wire repair is left off, because it
# took 200 um trunk arms for long wires and buffered some of them only.
# The leaves route below M6, so their clusters are kept small.
set tree_nets [concat [lmap net [concat $link_nets $lockup_nets] {$net getName}] [$cluster_net getName] \
                 [[[$block findBTerm tap_tck] getNet] getName]]
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets $tree_nets]
