# ----------------------------------------------------------------------
# ir_modes_judge.tcl
# Per-mode IR drop of both levels against the limits
# ----------------------------------------------------------------------

# usage: tclsh ir_modes_judge.tcl FOLDER MODE...

set folder [lindex $argv 0]
set modes  [lrange $argv 1 end]
set root   [file dirname [file dirname [file normalize [info script]]]]

# Each level's share of the limit at the workload's own power. The
# specification allows 3% at 1.25 times the peak, so the sum of both
# levels may reach 3 / 1.25 = 2.4% at the mode's power.
proc limit {level} {
  set stream [open [file join $::root signoff $level.limits.toml]]
  set text [read $stream]
  close $stream
  if {![regexp -line {^ir_drop_pct\s*=\s*([\d.]+)} $text -> value]} {
    error "no ir_drop_pct in $level.limits.toml"
  }
  return $value
}

set limits [dict create dcs_slice [limit dcs_slice] dcs [limit dcs] sum [expr {3.0 / 1.25}]]

proc result {figure value limit ok note} {
  puts [format "%-20s %-34s %10s %8s  %-4s  %s" ir-modes $figure $value "<=$limit" [expr {$ok ? "pass" : "fail"}] $note]
}

# one level's figures: {power watts VDD {mV percent} VSS {mV percent}}
proc figures {level mode} {
  set path [file join $::folder ${level}_${mode}.txt]
  if {![file exists $path]} {
    return {}
  }
  set found [dict create]
  set stream [open $path]
  while {[gets $stream line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
      continue
    }
    switch [lindex $line 0] {
      power   { dict set found power [lindex $line 1] }
      drop    { dict set found [lindex $line 1] [lrange $line 2 3] }
      default { close $stream; error "$path: unread line '$line'" }
    }
  }
  close $stream
  return $found
}

set passed 1
foreach mode $modes {
  set slice [figures dcs_slice $mode]
  set top   [figures dcs $mode]
  foreach rail {VDD VSS} {
    set percents {}
    foreach level {dcs_slice dcs} name {slice top} data [list $slice $top] {
      set figure drop_${mode}_${rail}_${name}_pct
      if {![dict exists $data $rail] || ![dict exists $data power]} {
        result $figure - [dict get $limits $level] 0 "no result in $folder, see ${level}_${mode}.log"
        set passed 0
        continue
      }
      lassign [dict get $data $rail] millivolts percent
      lappend percents $percent
      set ok [expr {$percent <= [dict get $limits $level]}]
      set note [format "%.2f mV at %.1f mW, %.3f%% at 1.25 times" $millivolts \
                  [expr {[dict get $data power] * 1e3}] [expr {1.25 * $percent}]]
      result $figure [format %.3f $percent] [dict get $limits $level] $ok $note
      set passed [expr {$passed && $ok}]
    }
    set figure drop_${mode}_${rail}_sum_pct
    if {[llength $percents] != 2} {
      result $figure - [dict get $limits sum] 0 "a level has no result"
      set passed 0
      continue
    }
    set sum [expr {[lindex $percents 0] + [lindex $percents 1]}]
    set ok  [expr {$sum <= [dict get $limits sum]}]
    result $figure [format %.3f $sum] [dict get $limits sum] $ok \
      [format "slice %.3f + top %.3f, %.3f%% at 1.25 times (limit 3)" {*}$percents [expr {1.25 * $sum}]]
    set passed [expr {$passed && $ok}]
  }
}
exit [expr {$passed ? 0 : 1}]
