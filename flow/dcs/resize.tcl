# ----------------------------------------------------------------------
# resize.tcl
# Scan chains and scan enable tree ahead of repair
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] stitch.tcl]
source [file join [file dirname [info script]] .. common clock.tcl]

# Loads cut into groups of at most size by halving the longer side
proc group_loads {loads size} {
  if {[llength $loads] <= $size} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex [iterm_center $load] 0}]
  set ys [lmap load $loads {lindex [iterm_center $load] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lmap pair [lsort -integer -index 0 [lmap load $loads {list [lindex [iterm_center $load] $axis] $load}]] {lindex $pair 1}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [group_loads [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [group_loads [lrange $sorted $half end] $size]]
}

# Buffer tree under one net: each buffer sits at the centre of at most
# size loads, and the levels repeat until the root drives size loads or
# fewer. Returns the number of buffers.
proc build_tree {root prefix master size} {
  set block [ord::get_db_block]
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set level 0
  set buffers 0
  while {[llength $loads] > $size} {
    incr level
    set inputs {}
    set index 0
    foreach group [group_loads $loads $size] {
      incr index
      set name "${prefix}_${level}_$index"
      set buffer [odb::dbInst_create $block $master $name]
      set net [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $root
      [$buffer findITerm Y] connect $net
      hang_group $group $net $buffer
      lappend inputs [$buffer findITerm A]
      incr buffers
    }
    set loads $inputs
  }
  return $buffers
}

# The stock repair buffers the scan enable, 7,000 loads along the whole
# strip, as one chain of 112 repeaters (7.5 ns). A tree of buffers, each
# at the centre of at most 24 loads, goes in first behind the port's
# input buffer, and the repair then only adds repeaters on its long
# branches.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set buffers [build_tree [chain_head scan_en] scan_en_tree $buffer_master 24]
utl::info FLW 948 "scan: scan enable tree of $buffers buffers"

# A spine of repeaters every spacing um along x, from the port's end of
# the strip to its far end, each driving the loads within half a
# spacing of it. Returns the number of repeaters.
proc build_spine {port prefix master spacing} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set step [expr {round($spacing * $dbu)}]
  set root [chain_head $port]
  set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 0} {
    utl::error FLW 953 "spine: $port has no loads"
  }
  set pin [lindex [[$block findBTerm $port] getBPins] 0]
  set box [$pin getBBox]
  set origin [expr {([$box xMin] + [$box xMax]) / 2}]
  set ys [lsort -integer [lmap load $loads {lindex [iterm_center $load] 1}]]
  set y [lindex $ys [expr {[llength $ys] / 2}]]
  # loads by their repeater's signed index along x from the port; the
  # loads at index 0 stay on the port's net
  set slots [dict create]
  foreach load $loads {
    set x [lindex [iterm_center $load] 0]
    dict lappend slots [expr {int(round(double($x - $origin) / $step))}] $load
  }
  set count 0
  foreach sign {1 -1} {
    set last [tcl::mathfunc::max 0 {*}[lmap index [dict keys $slots] {expr {$sign * $index}}]]
    set net $root
    for {set index 1} {$index <= $last} {incr index} {
      set name "${prefix}_[expr {$sign > 0 ? "e" : "w"}]$index"
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block $name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {$origin + $sign * $index * $step}] $y
      $buffer setPlacementStatus PLACED
      if {[dict exists $slots [expr {$sign * $index}]]} {
        foreach load [dict get $slots [expr {$sign * $index}]] {
          $load disconnect
          $load connect $output
        }
      }
      set net $output
      incr count
    }
  }
  return $count
}

# scan_mode is constant in every mode that the flow repairs, so the
# stock repair leaves its net alone: it crossed the whole strip with no
# repeater (t09: 13.8 ns of slew). rst_n crosses half the strip to the
# slices and was repaired against placement estimates only (t09: 425
# ps of slew at a slice pin). Both get a spine of repeaters.
foreach {port master} {scan_mode BUFx4_ASAP7_75t_L rst_n BUFx12f_ASAP7_75t_L} {
  set count [build_spine $port spine_$port [[ord::get_db] findMaster $master] 80.0]
  utl::info FLW 952 "spine: $count repeaters on $port"
}

# The same holds for every other net of more than 24 loads: the stock
# repair put the link stages' valid selects, 272 to 296 loads in a row
# along a slice's width, behind chains of up to nine repeaters (t09:
# -488 ps). Clock nets are left to the tree builder.
set tree_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set trees 0
set buffers 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL RESET}} {
    continue
  }
  set driver [net_driver $net]
  if {$driver ne "" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set loads 0
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
      if {[[$iterm getMTerm] getName] eq "CLK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clocked 1
      }
    }
  }
  if {$loads <= 24 || $clocked} {
    continue
  }
  incr buffers [build_tree $net fanout_tree_$trees $tree_master 24]
  incr trees
}
utl::info FLW 949 "fanout: $trees nets of more than 24 loads behind trees of $buffers buffers"

