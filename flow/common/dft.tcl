# ----------------------------------------------------------------------
# dft.tcl
# Scan flop swap, chain stitching and chain files
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Netlist tracing
# ----------------------------------------------------------------------

proc is_buffer {master} {
  return [regexp {^(BUF|HB[0-9])} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc is_lockup {master} {
  return [regexp {^D[HL]Lx} [$master getName]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc net_has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Input port that a net comes from through buffers, and through clock
# gates when gates is set. Empty when another cell is in the way.
proc port_behind {net {gates 0}} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} {
        return [$term getName]
      }
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {$gates && [string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc net_from_port {net port} {
  return [expr {[port_behind $net] eq $port}]
}

# Clock port of a flop or latch. Flops behind an inverter clock on the
# other edge and get none.
proc clock_of {inst} {
  return [port_behind [[$inst findITerm CLK] getNet] 1]
}

# ----------------------------------------------------------------------
# Scan flop swap
# ----------------------------------------------------------------------

# Replaces every plain flop of one clock domain with the scan flop of
# the same drive and threshold voltage. ASAP7 scan flops have QN only,
# like the plain ones that synthesis maps to, so D, CLK and QN carry
# over. SE goes to the scan enable, and until the chains are stitched
# each SI takes the flop's own QN, so the flop holds its state while
# shifting. Flops with an asynchronous reset have no scan twin and stay.
# A swapped flop keeps its place, orientation and fence.
proc swap_scan_flops {enable_port clock_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
      continue
    }
    if {[clock_of $inst] ne $clock_port} {
      continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
      utl::error FLW 910 "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
    if {$group ne "NULL"} {
      $group addInst $scan
    }
    incr swapped
  }
  return $swapped
}

# Clock gates take the scan enable on their test enable. Returns the
# number of gates and of test enables that had to be connected.
proc connect_clock_gate_tests {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set gates 0
  set connected 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net ne "NULL" && [net_from_port $net $enable_port]} {
      continue
    }
    if {$net ne "NULL"} {
      $test disconnect
    }
    $test connect $enable
    incr connected
  }
  return [list $gates $connected]
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# Scan flops of one clock domain as {inst x y}, at the cell centre
proc scan_flops {clock_port} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[clock_of $inst] ne $clock_port} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
                     [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

proc pin_centre {term} {
  set box [$term getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# Sizes of count parts of total, one apart at most, larger first
proc even_sizes {total count} {
  set sizes {}
  for {set i 0} {$i < $count} {incr i} {
    lappend sizes [expr {$total / $count + ($i < $total % $count ? 1 : 0)}]
  }
  return $sizes
}

# Cuts items {inst x y} into consecutive parts of the given sizes, in
# order of x (index 1) or y (index 2)
proc split_by {items index sizes} {
  set sorted [lsort -integer -index $index $items]
  set parts {}
  set first 0
  foreach size $sizes {
    lappend parts [lrange $sorted $first [expr {$first + $size - 1}]]
    incr first $size
  }
  return $parts
}

# Visits items stripe by stripe along an axis (x or y) in a direction
# (1 or -1), turning at the end of every stripe. across gives the
# direction inside the first stripe. A stripe width of sqrt(3 A / n)
# gives the shortest wire for cells spread evenly over the area A.
proc serpentine {items axis direction across} {
  if {[llength $items] < 2} {
    return $items
  }
  set along [expr {$axis eq "x" ? 1 : 2}]
  set other [expr {3 - $along}]
  set positions [lmap item $items {lindex $item $along}]
  set crossings [lmap item $items {lindex $item $other}]
  set low  [tcl::mathfunc::min {*}$positions]
  set high [tcl::mathfunc::max {*}$positions]
  set extent [expr {max(1, $high - $low)}]
  set breadth [expr {max(1, [tcl::mathfunc::max {*}$crossings] - [tcl::mathfunc::min {*}$crossings])}]
  set width [expr {max(1.0, sqrt(3.0 * $extent * $breadth / [llength $items]))}]

  set keyed {}
  foreach item $items position $positions crossing $crossings {
    set offset [expr {$direction > 0 ? $position - $low : $high - $position}]
    set stripe [expr {int($offset / $width)}]
    set turn [expr {$stripe % 2 ? -$across : $across}]
    lappend keyed [list $stripe [expr {$turn * $crossing}] $item]
  }
  set keyed [lsort -integer -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

# A chain that leaves its scan_in pin and returns to its scan_out pin
# runs out through one half of its cells and back through the other.
proc order_loop {items start end} {
  lassign $start start_x start_y
  lassign $end end_x
  set count [llength $items]
  lassign [split_by $items 1 [list [expr {($count + 1) / 2}] [expr {$count / 2}]]] west east
  set ys [lmap item $items {lindex $item 2}]
  set middle [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set away [expr {$start_y <= $middle ? 1 : -1}]
  if {$start_x <= $end_x} {
    return [concat [serpentine $west y $away 1] [serpentine $east y [expr {-$away}] 1]]
  }
  return [concat [serpentine $east y $away -1] [serpentine $west y [expr {-$away}] -1]]
}

# A chain must neither start nor end on a synchronizer's first stage,
# because the crossing check fails such a chain after layout. Such a
# flop trades places with its neighbour.
proc keep_off_ends {order pattern} {
  set last [expr {[llength $order] - 1}]
  if {$last < 2} {
    return $order
  }
  foreach {end next} [list 0 1 $last [expr {$last - 1}]] {
    set item [lindex $order $end]
    if {[string match $pattern [[lindex $item 0] getName]]} {
      set order [lreplace $order $end $end [lindex $order $next]]
      set order [lreplace $order $next $next $item]
    }
  }
  return $order
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# Removes buffers, inverters and tie cells whose output no longer has a
# load, back towards the source, and then the empty nets.
proc sweep_net {net} {
  while {$net ne "NULL" && ![net_has_loads $net]} {
    set driver [net_driver $net]
    set next "NULL"
    if {$driver ne ""} {
      set inst [$driver getInst]
      set master [$inst getMaster]
      if {![is_buffer $master] && ![is_inverter $master] && ![string match TIE* [$master getName]]} {
        return
      }
      set input [$inst findITerm A]
      if {$input ne "NULL"} {
        set next [$input getNet]
      }
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Net that the first cell of a chain takes: the port's net, or the
# output of its port buffer
proc chain_head {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[is_buffer [$inst getMaster]]} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Tie cell behind an output port, through buffers, or ""
proc port_tie {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      return $inst
    }
    if {![is_buffer [$inst getMaster]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# True once no scan_out port is tied off any more. A level with some
# chains stitched and some not stops the flow.
proc chains_stitched {ports} {
  set tied 0
  foreach port $ports {
    if {[port_tie $port] ne ""} {
      incr tied
    }
  }
  if {$tied > 0 && $tied < [llength $ports]} {
    utl::error FLW 940 "$tied of [llength $ports] scan_out ports still tied off"
  }
  return [expr {$tied == 0}]
}

# Threads cells into a chain from net: each scan flop's SI, or a latch's
# D, takes the output of the cell before it. Returns the last output.
proc thread_chain {net insts} {
  set loose {}
  foreach inst $insts {
    if {[is_lockup [$inst getMaster]]} {
      set input D
      set output Q
    } else {
      set input SI
      set output QN
    }
    set pin [$inst findITerm $input]
    set old [$pin getNet]
    if {$old ne "NULL"} {
      $pin disconnect
      lappend loose $old
    }
    $pin connect $net
    set net [[$inst findITerm $output] getNet]
  }
  foreach old [lsort -unique $loose] {
    sweep_net $old
  }
  return $net
}

# The chain's last output drives the port in place of its tie cell. The
# cells on that output move onto the port's net, which keeps its name.
proc drive_port {net port} {
  set tie [port_tie $port]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      set tied [$iterm getNet]
    }
  }
  if {[llength [$tied getITerms]] + [llength [$tied getBTerms]] != 2} {
    utl::error FLW 942 "the tie cell on $port has other loads"
  }
  odb::dbInst_destroy $tie
  if {[llength [$net getBTerms]] > 0} {
    # The output already drives a port of its own, so the ports share it.
    foreach iterm [$tied getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    foreach term [$tied getBTerms] {
      $term connect $net
    }
    odb::dbNet_destroy $tied
    return $net
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $tied
  }
  odb::dbNet_destroy $net
  buffer_port $port
  return $tied
}

# A buffer between an output port and the cell that drives it, unless
# that cell is a buffer already. The port buffers of the flow come ahead
# of stitching, and the top's 64 scan_out ports were left driven
# straight from their chains' last flops (t09 and t10 sign-off:
# electrical port_buffers). The buffer stands at the core's edge next
# to the port, and the legalizer takes it from there.
proc buffer_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set driver [net_driver $net]
  if {$driver ne "" && [is_buffer [[$driver getInst] getMaster]]} {
    return $net
  }
  set name [regsub -all {[^A-Za-z0-9_]} $port _]
  set inner [odb::dbNet_create $block "${name}_chain"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
  set buffer [odb::dbInst_create $block $master "${name}_port_buffer"]
  [$buffer findITerm A] connect $inner
  [$buffer findITerm Y] connect $net
  lassign [pin_centre $bterm] x y
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $net
}

# Lockup latch on the clock net, standing in the row below a pin of a
# hardened block
proc place_lockup {name clock iterm} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm CLK] connect $clock
  set output [odb::dbNet_create $block ${name}_q]
  [$latch findITerm Q] connect $output

  set edge [[[$iterm getInst] getBBox] yMin]
  set pin_x [[$iterm getBBox] xCenter]
  set best "NULL"
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $edge && [$box xMin] <= $pin_x && [$box xMax] > $pin_x} {
      if {$best eq "NULL" || [$box yMax] > [[$best getBBox] yMax]} {
        set best $row
      }
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 941 "no row below [[$iterm getInst] getName] for $name"
  }
  set site [[$best getSite] getWidth]
  set origin [[$best getBBox] xMin]
  set x [expr {$origin + (($pin_x - $origin - [$master getWidth] / 2) / $site) * $site}]
  $latch setOrient [$best getOrient]
  $latch setLocation $x [[$best getBBox] yMin]
  $latch setPlacementStatus PLACED
  return $latch
}

# ----------------------------------------------------------------------
# Chain files
# ----------------------------------------------------------------------

# chains: one dict a chain with index, scan_in, scan_out, length,
# inversion and entries. An entry is a kind (flop, lockup or slice) and
# its fields.
proc write_chain_file {path design chains} {
  set file [open $path w]
  puts $file "# scan chains of $design"
  puts $file "# inversion 1: a bit reaches scan_out complemented"
  puts $file "# slice: instance, slice chain, its length and inversion"
  foreach chain $chains {
    puts $file ""
    foreach key {index scan_in scan_out length inversion} {
      puts $file [format "%-10s %s" [expr {$key eq "index" ? "chain" : $key}] [dict get $chain $key]]
    }
    foreach entry [dict get $chain entries] {
      puts $file [format "%-10s %s" [lindex $entry 0] [join [lrange $entry 1 end]]]
    }
    puts $file "end"
  }
  close $file
}

# Reads a chain file into a dict by chain index. Instance names keep
# their backslashes, so lines are cut by pattern, not as Tcl lists.
proc read_chain_file {path} {
  set chains {}
  set file [open $path r]
  while {[gets $file line] >= 0} {
    if {![regexp {^(\S+)\s+(.*\S)} $line -> key value] || [string match #* $key]} {
      continue
    }
    switch -- $key {
      chain {
        set index $value
        set entries($index) {}
      }
      scan_in - scan_out - length - inversion {
        dict set chains $index $key $value
      }
      default {
        lappend entries($index) [list $key {*}[split $value]]
      }
    }
  }
  close $file
  foreach index [dict keys $chains] {
    dict set chains $index entries $entries($index)
  }
  return $chains
}

# ----------------------------------------------------------------------
# Reordering after the clock tree
# ----------------------------------------------------------------------

# Flops of a chain from its scan_in port, following SI and QN
proc trace_chain {port} {
  set net [chain_head $port]
  set insts {}
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return $insts
    }
    lappend insts $next
    set net [[$next findITerm QN] getNet]
  }
}

# Neighbours in placement order sit on different gated branches of the
# tree, and almost every hop then misses hold by the skew between them
# (12,791 hold buffers ran out the repair's limit). Each chain keeps its
# flops, its first and its last, and takes the flops of one clock net
# in a row, the nets in placement order, so that only the hops between
# nets see skew.
proc reorder_chain_by_clock {port} {
  set insts [trace_chain $port]
  set first [lindex $insts 0]
  set last [lindex $insts end]
  set groups {}
  foreach inst [lrange $insts 1 end-1] {
    dict lappend groups [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set centres {}
  dict for {key members} $groups {
    lassign [group_center [lmap inst $members {$inst findITerm CLK}]] x y
    lappend centres [list $key $x $y]
  }
  set order [list $first]
  lassign [iterm_center [$first findITerm CLK]] x y
  foreach centre [order_loop $centres [iterm_center [$first findITerm CLK]] \
                    [iterm_center [$last findITerm CLK]]] {
    set members [dict get $groups [lindex $centre 0]]
    while {[llength $members] > 0} {
      set best 0
      set best_distance -1
      set index 0
      foreach inst $members {
        lassign [iterm_center [$inst findITerm CLK]] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $members $best]
      set members [lreplace $members $best $best]
      lappend order $inst
      lassign [iterm_center [$inst findITerm CLK]] x y
    }
  }
  lappend order $last
  thread_chain [chain_head $port] $order
  return [list [llength $order] [dict size $groups] $order]
}
