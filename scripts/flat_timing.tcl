# ----------------------------------------------------------------------
# flat_timing.tcl
# Flat timing and clock skew across both levels
# ----------------------------------------------------------------------

set mode   $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set clocks $::env(FLAT_CLOCKS)
set lines  {}

proc result {figure value limit ok {note ""}} {
  global lines
  set verdict [expr {$ok ? "pass" : "fail"}]
  lappend lines [string trimright [format "%-20s %-34s %10s %8s  %-4s  %s" \
    flat-timing $figure $value $limit $verdict $note]]
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

if {$corner ni {SS TT FF}} {
  error "FLAT_CORNER is SS, TT or FF, not $corner"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# FLAT_SEQ_DIR may name sequential libraries from scripts/gate_liberty.tcl,
# with unconditional clock-gate arcs as sign-off times them. Timing
# groups on output pins of a few SLVT cells are ignored.
set seq_dir $lib_dir
if {[info exists ::env(FLAT_SEQ_DIR)] && $::env(FLAT_SEQ_DIR) ne ""} {
  set seq_dir $::env(FLAT_SEQ_DIR)
}
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set folder [expr {$group eq "SEQ" ? $seq_dir : $lib_dir}]
    read_liberty [glob $folder/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib*]
  }
}

# The macros have a typical view only, read at both corners.
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design dcs

set slices [get_cells -quiet -filter "ref_name == dcs_slice" *]
if {[llength $slices] != $::env(FLAT_SLICE_COUNT)} {
  error "found [llength $slices] dcs_slice instances in the top, expected $::env(FLAT_SLICE_COUNT)"
}
foreach slice $slices {
  if {[llength [get_cells -quiet [get_full_name $slice]/*]] == 0} {
    error "[get_full_name $slice] is empty: the slice netlist holds no dcs_slice"
  }
}

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# The SPEF's own divider ('|') is translated by the reader; names that
# hold a '/' of a flattened hierarchy stay escaped as the Verilog reader
# stored them, so the session keeps its '/' divider while reading.
proc read_parasitics {file args} {
  if {![file exists $file]} {
    error "$file: no such SPEF"
  }
  read_spef {*}$args $file
}

# A driver counts when its net reaches a load: the tree's dummy loads
# and unread input ports have no wire to annotate.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    error "unannotated driver $name is neither a pin nor a port"
  }
  if {$net eq ""} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
                [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}]
}

# Each level's folder holds one SPEF a corner, named after it. All
# slice instances share the one slice layout.
set top_parasitics   $::env(FLAT_TOP_PARASITICS)
set slice_parasitics $::env(FLAT_SLICE_PARASITICS)
if {$top_parasitics ne "" || $slice_parasitics ne ""} {
  read_parasitics $top_parasitics/$corner.spef
  foreach slice $slices {
    read_parasitics $slice_parasitics/$corner.spef -path [get_full_name $slice]
  }
  # A net that no SPEF reached is timed with no wire at all, so more
  # than one loaded driver in a thousand without parasitics stops the run.
  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no count of unannotated drivers in the annotation report"
  }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no count of partially unannotated drivers in the annotation report"
  }
  set missing {}
  set skipped 0
  set partly {}
  set section none
  foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {[string match "Found * partially unannotated drivers*" $name]} {
      set section partial
      continue
    } elseif {[string match "Found * unannotated drivers*" $name]} {
      set section none_at_all
      continue
    } elseif {$name eq ""} {
      continue
    } elseif {$section eq "none"} {
      error "unparsed line in the annotation report: $line"
    }
    if {$section eq "partial"} {
      lappend partly $name
    } elseif {[loaded $name]} {
      lappend missing $name
    } else {
      incr skipped
    }
  }
  if {[llength $missing] + $skipped != $unannotated || [llength $partly] != $partial} {
    error "read [expr {[llength $missing] + $skipped}] of $unannotated unannotated and [llength $partly] of $partial partly annotated drivers"
  }
  foreach name [lrange $partly 0 9] {
    puts "  partly annotated: $name"
  }
  set drivers [llength [get_nets -hierarchical *]]
  puts "annotation: $unannotated unannotated drivers, $skipped without loads, [llength $missing] loaded of about $drivers nets"
  foreach name [lrange $missing 0 19] {
    puts "  unannotated: $name"
  }
  if {[llength $missing] + $partial > $drivers / 1000} {
    error "[llength $missing] loaded drivers without parasitics and $partial partly annotated of about $drivers nets"
  }
  lappend lines [format "%-20s note: %d drivers without parasitics (%d of them without loads), %d partly annotated" \
    flat-timing $unannotated $skipped $partial]
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# With a built tree the SDC counts port budgets from the mean arrival,
# as sign-off does.
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$clocks ne "ideal"} {
  error "FLAT_CLOCKS is ideal or propagated, not $clocks"
}
read_sdc $::env(FLAT_SDC)
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# The top's SDC sees the slices as views and leaves out the derate
# that the slice's own SDC gives its typical-only macros. Add it here.
set macro_cells [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $macro_cells
set_timing_derate -cell_delay -late 1.10 $macro_cells

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

set summary {}
foreach {check side} {setup max hold min} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  lappend summary [list $check [ps $worst] [ps $total] [sta::endpoint_violation_count $side]]
  if {$worst > 1e-3} {
    result ${check}_wns_${mode}_${corner}_ps none >=0 1 "no constrained path"
  } else {
    result ${check}_wns_${mode}_${corner}_ps [ps $worst] >=0 [expr {$worst >= 0}]
  }
  result ${check}_tns_${mode}_${corner}_ps [ps $total] >=0 [expr {$total >= 0}]
}

# ----------------------------------------------------------------------
# Clock skew
# ----------------------------------------------------------------------

# Arrivals come from the helper that the SDC sources, so that skew has
# sign-off's meaning: each register's active edge, midway between early
# and late. Macro clock pins count as registers here.
if {$clocks eq "ideal"} {
  foreach clock [all_clocks] {
    result skew_[get_name $clock]_${mode}_${corner}_ps - <=100 0 "clocks ideal, no tree"
  }
  result link_skew_slice_${mode}_${corner}_ps - <=30 0 "clocks ideal, no tree"
  result link_skew_chain_${mode}_${corner}_ps - <=30 0 "clocks ideal, no tree"
} else {
  if {[info commands ::clock_arrival::latencies] eq ""} {
    error "the SDC did not source /opt/signoff/sdc.tcl, which gives the clock arrivals"
  }
  set arrivals [::clock_arrival::latencies]

  # latency of each register instance, by name
  set latency [dict create]
  dict for {clock pins} $arrivals {
    set low 1.0
    set high -1.0
    dict for {pin corners} $pins {
      set time [lindex [dict values $corners] 0]
      dict set latency [get_full_name [$pin instance]] $time
      if {$time < $low} {
        set low $time
        set early_pin [get_full_name $pin]
      }
      if {$time > $high} {
        set high $time
        set late_pin [get_full_name $pin]
      }
    }
    lappend summary [list skew $clock [ps [expr {$high - $low}]] $early_pin $late_pin]
    result skew_${clock}_${mode}_${corner}_ps [ps [expr {$high - $low}]] <=100 \
      [expr {[sta::time_sta_ui [expr {$high - $low}]] <= 100.0}] "$early_pin to $late_pin"
  }
  foreach clock [all_clocks] {
    if {![dict exists $arrivals [get_name $clock]]} {
      result skew_[get_name $clock]_${mode}_${corner}_ps - <=100 0 "reaches no register"
    }
  }

  # Launch-to-capture skew over hold paths, folded into the worst so
  # far ({paths skew from to}). Each batch of path ends is read before
  # the next search, which frees it. A path from or to a port has no
  # register at that end and is skipped.
  proc fold_crossings {worst ends} {
    global latency
    lassign $worst counted
    foreach end $ends {
      set from [get_full_name [[get_property $end startpoint] instance]]
      set to [get_full_name [[get_property $end endpoint] instance]]
      if {![dict exists $latency $from] || ![dict exists $latency $to]} {
        continue
      }
      incr counted
      set skew [expr {[dict get $latency $to] - [dict get $latency $from]}]
      if {abs($skew) >= abs([lindex $worst 1])} {
        set worst [list $counted $skew $from $to]
      }
      lset worst 0 $counted
    }
    return $worst
  }

  proc crossing_result {figure worst nothing} {
    lassign $worst counted skew from to
    if {$counted == 0} {
      result $figure - <=30 0 $nothing
    } else {
      set skew [sta::time_sta_ui [expr {abs($skew)}]]
      result $figure [format %.1f $skew] <=30 [expr {$skew <= 30.0}] "worst of $counted: $from to $to"
    }
  }

  # slice codec ports to and from their link stages
  set worst {0 0.0 "" ""}
  foreach slice $slices {
    set worst [fold_crossings $worst [find_timing_paths -path_delay min \
      -through [get_pins [get_full_name $slice]/codec_*] \
      -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint]]
  }
  crossing_result link_skew_slice_${mode}_${corner}_ps $worst "no register path through codec ports"

  # each link stage to its neighbours along the gather and scatter chains
  set stages [dict create]
  dict for {clock pins} $arrivals {
    foreach pin [dict keys $pins] {
      if {[regexp {^u_link_(\d+)/} [get_full_name $pin] -> index]} {
        dict lappend stages $index [$pin instance]
      }
    }
  }
  set worst {0 0.0 "" ""}
  foreach index [lsort -integer [dict keys $stages]] {
    set next [expr {$index + 1}]
    if {![dict exists $stages $next]} {
      continue
    }
    foreach {from to} [list $index $next $next $index] {
      set worst [fold_crossings $worst [find_timing_paths -path_delay min \
        -from [dict get $stages $from] -to [dict get $stages $to] \
        -group_path_count 1000000 -endpoint_path_count 4 -unique_paths_to_endpoint]]
    }
  }
  crossing_result link_skew_chain_${mode}_${corner}_ps $worst "no register path between link stages"
}

# ----------------------------------------------------------------------
# Reports for the hand-off
# ----------------------------------------------------------------------

# Written ahead of the result file, so that a session that stops while
# reporting leaves no result either.
if {[info exists ::env(FLAT_REPORT_DIR)] && $::env(FLAT_REPORT_DIR) ne ""} {
  set report_dir $::env(FLAT_REPORT_DIR)
  file mkdir $report_dir
  set stem $report_dir/${mode}_${corner}

  foreach {check side} {setup max hold min} {
    set failure [with_output_to_variable paths [list report_checks -path_delay $side -group_path_count 1 \
      -format full_clock_expanded -fields {capacitance slew fanout} -digits 1]]
    if {![regexp {slack \((MET|VIOLATED)\)} $paths]} {
      error "report_checks -path_delay $side gave no path: $failure"
    }
    set file [open ${stem}_$check.part w]
    puts -nonewline $file $paths
    close $file
    file rename -force ${stem}_$check.part ${stem}_$check.rpt
  }

  source [file join [file dirname [info script]] port_paths.tcl]
  write_port_paths ${stem}_ports.tsv \
    "flat dcs $mode $corner, $::env(FLAT_SDC) on $::env(FLAT_TOP_NETLIST) and $::env(FLAT_SLICE_NETLIST), clocks $clocks"

  set file [open ${stem}_summary.tsv.part w]
  puts $file "# flat dcs $mode $corner, clocks $clocks, slack and skew in ps"
  foreach row $summary {
    puts $file [join $row \t]
  }
  puts $file "end\t[llength $summary]"
  close $file
  file rename -force ${stem}_summary.tsv.part ${stem}_summary.tsv
}

# ----------------------------------------------------------------------
# Pin table for the top's window plan
# ----------------------------------------------------------------------

# The worst hold and setup slack from each core clock input port and
# into each link stage register, which scripts/port_window.py sets
# against the top's own view of the same paths.
if {[info exists ::env(FLAT_PIN_TABLE)] && $::env(FLAT_PIN_TABLE) ne ""} {
  set table $::env(FLAT_PIN_TABLE)
  file mkdir [file dirname $table]
  set file [open $table.part w]
  puts $file "# flat dcs $mode $corner on $::env(FLAT_TOP_NETLIST) and $::env(FLAT_SLICE_NETLIST), hold and setup slack in ps"
  # One search a side over the ports' paths, since one a port takes
  # two seconds. A port with no path within 200 ps gets '-'.
  set ports {}
  foreach port [all_inputs] {
    if {![regexp {^(clk|rst_n|tap_|scan_)} [get_full_name $port]]} {
      lappend ports $port
    }
  }
  set worst [dict create]
  foreach side {min max} {
    foreach path [find_timing_paths -from $ports -path_delay $side -group_path_count 200000 \
                    -endpoint_path_count 8 -unique_paths_to_endpoint -slack_max 200] {
      set key [list [get_full_name [get_property $path startpoint]] $side]
      set slack [get_property $path slack]
      if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
        dict set worst $key $slack
      }
    }
  }
  set rows 0
  foreach port $ports {
    set name [get_full_name $port]
    set slacks {}
    foreach side {min max} {
      lappend slacks [expr {[dict exists $worst [list $name $side]] ? [format %.1f [dict get $worst [list $name $side]]] : "-"}]
    }
    puts $file "port\t$name\t[join $slacks \t]"
    incr rows
  }
  foreach pin [get_pins u_link_*/*/D] {
    set slacks {}
    foreach side {min max} {
      set slack [get_property $pin slack_$side]
      lappend slacks [expr {[string is double -strict $slack] && abs($slack) < 1e6 ? [format %.1f $slack] : "-"}]
    }
    puts $file "pin\t[get_full_name $pin]\t[join $slacks \t]"
    incr rows
  }
  puts $file "end\t$rows"
  close $file
  file rename -force $table.part $table
}

# ----------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------

if {$top_parasitics eq "" && $slice_parasitics eq ""} {
  lappend lines [format "%-20s note: no parasitics read, clocks %s" flat-timing $clocks]
}

# The file appears only once every figure is measured, so that a
# session that stops early leaves none.
set result $::env(FLAT_RESULT)
set file [open $result.part w]
puts $file [join $lines \n]
close $file
file rename -force $result.part $result
puts [join $lines \n]
