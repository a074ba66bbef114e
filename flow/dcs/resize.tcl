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

# The stock repair buffers the scan enable, 7,000 loads along the whole
# strip, as one chain of 112 repeaters (7.5 ns). A tree of buffers, each
# at the centre of at most 24 loads, goes in first behind the port's
# input buffer, and the repair then only adds repeaters on its long
# branches.
set block [ord::get_db_block]
set root [chain_head scan_en]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set loads [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set level 0
set buffers 0
while {[llength $loads] > 24} {
  incr level
  set inputs {}
  set index 0
  foreach group [group_loads $loads 24] {
    incr index
    set name "scan_en_tree_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    foreach load $group {
      $load disconnect
      $load connect $net
    }
    lassign [group_center $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend inputs [$buffer findITerm A]
    incr buffers
  }
  set loads $inputs
}
utl::info FLW 948 "scan: scan enable tree of $buffers buffers in $level levels"
