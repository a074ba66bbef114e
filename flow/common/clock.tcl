# ----------------------------------------------------------------------
# clock.tcl
# Macro clock pins around the clock tree
# ----------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, which clocks them
# well ahead of the flops that talk to them. Their clock pins are taken
# off the net before the tree is built and hung on the nearest leaf of
# the register tree afterwards.
proc detach_macro_clocks {clock_port master_pattern} {
  global detached_macro_clocks
  set block [ord::get_db_block]
  set clock_net [[$block findBTerm $clock_port] getNet]
  set detached_macro_clocks {}
  foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {![string match $master_pattern [[$inst getMaster] getName]]} {
      continue
    }
    lappend detached_macro_clocks [list [$inst getName] [[$iterm getMTerm] getName]]
    $iterm disconnect
  }
  utl::info FLW 960 "clock: [llength $detached_macro_clocks] macro clock pins detached from $clock_port"
}

# Center of an instance terminal's shapes
proc iterm_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Leaf nets of the ungated tree: reached from the clock port through
# clock buffers alone, and loading flops
proc clock_leaf_nets {clock_port} {
  set block [ord::get_db_block]
  set queue [list [[$block findBTerm $clock_port] getNet]]
  set leaves {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # dummy loads of the tree builder drive nothing
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      } elseif {[string match SDF* $master] || [string match DFF* $master]} {
        incr flops
      }
    }
    if {$flops == 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend leaves [list $net {*}[iterm_center $iterm]]
      }
    }
  }
  return $leaves
}

proc attach_macro_clocks {clock_port} {
  global detached_macro_clocks
  set block [ord::get_db_block]
  set leaves [clock_leaf_nets $clock_port]
  if {[llength $leaves] == 0} {
    utl::error FLW 961 "clock: no leaf nets of the register tree"
  }
  foreach entry $detached_macro_clocks {
    lassign $entry inst_name pin
    set iterm [[$block findInst $inst_name] findITerm $pin]
    lassign [iterm_center $iterm] x y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf net leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    $iterm connect $best
    utl::info FLW 962 "clock: $inst_name/$pin on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
  }
}

# Splits a sink list until no group spans more than span (database
# units, width plus height), cutting the longer side each time; groups
# of fewer than min_sinks stay whole
proc split_sinks {sinks span {min_sinks 4}} {
  set xs {}
  set ys {}
  foreach sink $sinks {
    lassign [iterm_center $sink] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $span || [llength $sinks] < $min_sinks} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach sink $sinks {
    lappend keyed [list [lindex [iterm_center $sink] $axis] $sink]
  }
  set sorted {}
  foreach pair [lsort -integer -index 0 $keyed] {
    lappend sorted [lindex $pair 1]
  }
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span $min_sinks] \
                 [split_sinks [lrange $sorted $half end] $span $min_sinks]]
}

# Moves a group of terminals onto net and places inst, which drives it,
# at the group's center.
proc hang_group {group net inst} {
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $net
  }
  lassign [group_center $group] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc group_center {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [iterm_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# A clock gate of a wide register is clocked early, since the tree
# builder balances its deep gated tree against the rest, and its enable
# then misses the gate's setup check. Such a gate, with more than
# min_sinks sinks, is cloned for every group of nearby sinks spanning at
# most max_span_um, and the gate and each clone sit at the center of
# their group, so that every one is clocked near the leaves. Gates with
# more than max_sinks sinks are left to an earlier call, and the clones
# of each call get a suffix of their own.
proc split_clock_gates {master_pattern max_span_um min_sinks {max_sinks 0} {suffix split}} {
  set block [ord::get_db_block]
  set span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
  set gates 0
  set clones 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $master_pattern [$master getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] <= $min_sinks || ($max_sinks > 0 && [llength $sinks] > $max_sinks)} {
      continue
    }
    incr gates
    set groups [split_sinks $sinks $span]
    lassign [group_center [lindex $groups 0]] x y
    $inst setLocation $x $y
    set inputs {}
    foreach pin {CLK ENA SE} {
      dict set inputs $pin [[$inst findITerm $pin] getNet]
    }
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block $master "[$inst getName]_$suffix$index"]
      dict for {pin net} $inputs {
        [$clone findITerm $pin] connect $net
      }
      set net [odb::dbNet_create $block "[$gated getName]_$suffix$index"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      hang_group $group $net $clone
      incr clones
    }
  }
  utl::info FLW 963 "clock: $gates clock gates over $min_sinks sinks split at $max_span_um um, $clones clones added"
}

# A leaf buffer of the tree builder can gather sinks from far apart, and
# its long net then breaks the clock slew limit. Each leaf net of the
# ungated tree whose sinks span more than max_span_um (width plus height)
# is split into groups within that span, and the leaf buffer is cloned
# for every group after the first, on the same input net, each copy at
# its group's centre.
proc split_clock_leaves {clock_port max_span_um} {
  set block [ord::get_db_block]
  set span [expr {round($max_span_um * [$block getDbUnitsPerMicron])}]
  set nets 0
  set clones 0
  foreach leaf [clock_leaf_nets $clock_port] {
    set net [lindex $leaf 0]
    set driver [[$net getFirstOutput] getInst]
    set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set groups [split_sinks $sinks $span 2]
    if {[llength $groups] < 2} {
      continue
    }
    incr nets
    set input [[$driver findITerm A] getNet]
    lassign [group_center [lindex $groups 0]] x y
    $driver setLocation $x $y
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set clone [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$index"]
      [$clone findITerm A] connect $input
      set clone_net [odb::dbNet_create $block "[$net getName]_split$index"]
      $clone_net setSigType CLOCK
      [$clone findITerm Y] connect $clone_net
      hang_group $group $clone_net $clone
      incr clones
    }
  }
  utl::info FLW 964 "clock: $nets leaf nets over $max_span_um um split, $clones leaf buffers added"
}
