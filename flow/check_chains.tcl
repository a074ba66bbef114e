# ----------------------------------------------------------------------
# check_chains.tcl
# Scan chain trace of a stitched slice or top
# ----------------------------------------------------------------------

# Usage: openroad -exit -no_init flow/check_chains.tcl with CHECK_DB set.
# At the top, CHECK_SLICE_CHAINS names the slice's scan_chains.txt, or
# CHECK_SLICE_LENGTHS gives the lengths of its eight chains.

source [file join [file dirname [info script]] common dft.tcl]

set failures {}

proc judge {ok what} {
  global failures
  if {!$ok} {
    lappend failures $what
    puts "FAIL  $what"
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set expected [dict get {dcs_slice 8 dcs 64} [$block getName]]
set tolerance 0.02

# ----------------------------------------------------------------------
# Slice chains
# ----------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcs_slice"} {
    lappend slices $inst
  }
}
set slice_lengths {}
set slice_inversions {}
if {[info exists ::env(CHECK_SLICE_CHAINS)]} {
  dict for {index chain} [read_chain_file $::env(CHECK_SLICE_CHAINS)] {
    lappend slice_lengths [dict get $chain length]
    lappend slice_inversions [dict get $chain inversion]
  }
} elseif {[info exists ::env(CHECK_SLICE_LENGTHS)]} {
  set slice_lengths $::env(CHECK_SLICE_LENGTHS)
  set slice_inversions [lmap length $slice_lengths {expr {$length % 2}}]
}
if {[llength $slices] > 0 && [llength $slice_lengths] != 8} {
  puts "FAIL  slice chain lengths unknown: set CHECK_SLICE_CHAINS or CHECK_SLICE_LENGTHS"
  exit 1
}

# ----------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------

# Chain elements that a net reaches through buffers and inverters: scan
# flop SI, latch D, slice scan_in pin or scan_out port. Each comes as
# {kind object inversions}.
proc chain_sinks {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net parity
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach term [$net getBTerms] {
      if {[string match scan_out* [$term getName]]} {
        lappend found [list port $term $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* [$master getName]] && $pin eq "SI"} {
        lappend found [list flop $inst $parity]
      } elseif {[is_lockup $master] && $pin eq "D"} {
        lappend found [list latch $inst $parity]
      } elseif {[$master isBlock] && [string match scan_in* $pin]} {
        lappend found [list slice $iterm $parity]
      } elseif {[is_buffer $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[is_inverter $master]} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
      }
    }
  }
  return $found
}

set owner {}
set used_slices {}
set lengths {}
set latches 0

for {set chain 0} {$chain < $expected} {incr chain} {
  set scan_in "scan_in\[$chain\]"
  set term [$block findBTerm $scan_in]
  if {$term eq "NULL" || [$term getNet] eq "NULL"} {
    judge 0 "chain $chain: no $scan_in"
    continue
  }
  set net [$term getNet]
  set length 0
  set parity 0
  set previous port
  set complete 0
  while {1} {
    set sinks [chain_sinks $net]
    if {[llength $sinks] != 1} {
      judge 0 "chain $chain: [llength $sinks] successors after $length flops (net [$net getName])"
      break
    }
    lassign [lindex $sinks 0] kind object inversions
    set parity [expr {$parity ^ $inversions}]
    if {$previous eq "slice" && $kind ne "latch"} {
      judge 0 "chain $chain: no lockup latch after [[$previous_pin getInst] getName]"
    }
    switch $kind {
      flop {
        if {[dict exists $owner $object]} {
          judge 0 "chain $chain: [$object getName] is already in chain [dict get $owner $object]"
          break
        }
        dict set owner $object $chain
        judge [expr {[clock_of $object] eq "clk"}] "chain $chain: [$object getName] is not clocked by clk"
        incr length
        set parity [expr {!$parity}]
        set net [[$object findITerm QN] getNet]
      }
      latch {
        incr latches
        judge [expr {[string match DLL* [[$object getMaster] getName]]}] \
          "chain $chain: lockup [$object getName] is not transparent while clk is low"
        judge [expr {[clock_of $object] eq "clk"}] "chain $chain: lockup [$object getName] is not clocked by clk"
        set net [[$object findITerm Q] getNet]
      }
      slice {
        set inst [$object getInst]
        regexp {\[([0-9]+)\]} [[$object getMTerm] getName] -> index
        judge [expr {$previous eq "latch"}] "chain $chain: no lockup latch before [$inst getName]"
        dict lappend used_slices "[$inst getName] $index" $chain
        incr length [lindex $slice_lengths $index]
        set parity [expr {$parity ^ [lindex $slice_inversions $index]}]
        set previous_pin $object
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
        if {$net eq "NULL"} {
          judge 0 "chain $chain: [$inst getName] scan_out\[$index\] is open"
          break
        }
      }
      port {
        judge [expr {[$object getName] eq "scan_out\[$chain\]"}] "chain $chain: ends at [$object getName]"
        set complete 1
        break
      }
    }
    set previous $kind
  }
  if {$complete} {
    lappend lengths $length
    puts [format "chain %2d  %5d flops  inversion %d" $chain $length $parity]
  }
}

# ----------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------

judge [expr {[llength $lengths] == $expected}] "[llength $lengths] complete chains, expected $expected"

set flops [scan_flops clk]
foreach inst [$block getInsts] {
  if {[string match SDFL* [[$inst getMaster] getName]] && [clock_of $inst] eq "clk"} {
    lappend flops [list $inst]
  }
}
set loose {}
foreach flop $flops {
  set inst [lindex $flop 0]
  if {![dict exists $owner $inst]} {
    lappend loose [$inst getName]
  }
}
judge [expr {[llength $loose] == 0}] "[llength $loose] scan flops of clk in no chain: [join [lrange $loose 0 4]]"

if {[llength $lengths] > 0} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest  [tcl::mathfunc::max {*}$lengths]
  set spread   [expr {100.0 * ($longest - $shortest) / $shortest}]
  puts [format "lengths %d to %d (%.2f%%), %d scan flops, %d lockup latches" \
    $shortest $longest $spread [llength $flops] $latches]
  judge [expr {$longest <= (1 + $tolerance) * $shortest}] \
    [format "lengths %d to %d differ by %.2f%%, more than %.0f%%" $shortest $longest $spread [expr {100 * $tolerance}]]
}

# A scan_in port reaches only scan inputs, through buffers and
# inverters. The top's functional modes cut setup to the slices'
# scan_in pins, and that holds only while nothing else hangs on them.
proc other_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if {[is_buffer $master] || [is_inverter $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {!(([string match SDF* [$master getName]] && $pin eq "SI") ||
                  ([is_lockup $master] && $pin eq "D") ||
                  ([$master isBlock] && [string match scan_in* $pin]))} {
        lappend found "[$inst getName]/$pin"
      }
    }
  }
  return $found
}

foreach term [$block getBTerms] {
  if {[string match scan_in* [$term getName]]} {
    set loads [other_loads [$term getNet]]
    judge [expr {[llength $loads] == 0}] "[$term getName] reaches [join [lrange $loads 0 2]] beside the chain"
  }
}

# Every chain of every slice joins exactly one top chain.
foreach inst $slices {
  for {set index 0} {$index < 8} {incr index} {
    set key "[$inst getName] $index"
    set users [expr {[dict exists $used_slices $key] ? [dict get $used_slices $key] : {}}]
    judge [expr {[llength $users] == 1}] "[$inst getName] chain $index is in [llength $users] chains"
  }
}

if {[llength $failures] > 0} {
  puts "chains: [llength $failures] failures"
  exit 1
}
puts "chains: pass"
