# ----------------------------------------------------------------------
# report.tcl
# Stage summary: cells by unit, area and timing
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] util.tcl]

proc is_physical_cell {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# Leaf cells, flops and cell area by the first level of the
# hierarchical name
proc cells_by_unit {} {
  set units [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[is_physical_cell $master] || [$master isBlock]} {
      continue
    }
    set parts [split [$inst getName] "/."]
    set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "(top)"}]
    if {![dict exists $units $unit]} {
      dict set units $unit {0 0 0.0}
    }
    lassign [dict get $units $unit] cells flops area
    incr cells
    if {[regexp {^(DFF|SDF)} [$master getName]]} {
      incr flops
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    dict set units $unit [list $cells $flops $area]
  }
  return $units
}

# Logic depth of a path: the cells it passes, its start register aside
proc path_depth {path_end} {
  set depth 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      incr depth
    }
  }
  if {![get_property [get_property $path_end startpoint] is_port]} {
    incr depth -1
  }
  return $depth
}

proc report_stage {stage} {
  set block [ord::get_db_block]
  set file [open [file join $::env(REPORTS_DIR) ${stage}_summary.rpt] w]
  set units [cells_by_unit]

  # cells
  set cells 0
  set flops 0
  set scan_flops 0
  set gates 0
  set cell_area 0.0
  set macro_area 0.0
  set vt [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[is_physical_cell $master]} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} $name]} {
      incr flops
    }
    if {[string match SDF* $name]} {
      incr scan_flops
    }
    if {[string match ICG* $name]} {
      incr gates
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr vt $flavour
    }
  }

  puts $file "stage $stage"
  puts $file ""
  puts $file [format "%-24s %8s %8s %10s" unit cells flops "area um2"]
  foreach unit [lsort [dict keys $units]] {
    puts $file [format "%-24s %8d %8d %10.1f" $unit {*}[dict get $units $unit]]
  }
  puts $file [format "%-24s %8d" total $cells]
  puts $file ""
  puts $file [format "%-24s %8d" flops $flops]
  puts $file [format "%-24s %8d" "scan flops" $scan_flops]
  puts $file [format "%-24s %8d" "clock gates" $gates]
  dict for {flavour count} $vt {
    puts $file [format "%-24s %8d %6.1f%%" "cells $flavour" $count [expr {100.0 * $count / max(1, $cells)}]]
  }
  puts $file [format "%-24s %10.1f" "cell area um2" $cell_area]
  puts $file [format "%-24s %10.1f" "macro area um2" $macro_area]
  if {[llength [$block getRows]] > 0} {
    set core [$block getCoreArea]
    set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
    set taps 0.0
    foreach inst [$block getInsts] {
      if {[string match TAPCELL* [[$inst getMaster] getName]]} {
        set taps [expr {$taps + [microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
      }
    }
    puts $file [format "%-24s %10.1f" "core area um2" $core_area]
    puts $file [format "%-24s %10.1f%%" utilization [expr {100.0 * ($cell_area + $macro_area + $taps) / $core_area}]]
  }

  # timing
  puts $file ""
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts $file [format "%-24s %10.1f" "setup wns $name ps" [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $file [format "%-24s %10.1f" "setup tns $name ps" [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $file [format "%-24s %10.1f" "hold wns $name ps" [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }

  puts $file ""
  puts $file "worst setup paths, slow corner"
  puts $file [format "%8s %5s  %-60s %s" slack depth start end]
  set paths [find_timing_paths -path_delay max -scenes slow \
               -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  foreach path_end $paths {
    puts $file [format "%8.1f %5d  %-60s %s" \
      [get_property $path_end slack] [path_depth $path_end] \
      [get_full_name [get_property $path_end startpoint]] \
      [get_full_name [get_property $path_end endpoint]]]
  }
  close $file
  utl::info FLW 920 "summary in [file join $::env(REPORTS_DIR) ${stage}_summary.rpt]"
}
