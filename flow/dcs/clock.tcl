# ----------------------------------------------------------------------
# clock.tcl
# Tap balance and repair after the clock tree
# ----------------------------------------------------------------------

# ORFS sources its hooks inside a procedure. Run at global level instead,
# so that the procedures below see the settings.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] .. common clock.tcl]

# Port budgets count from the mean clock arrival, which is known only
# once the tree is built, so the constraints are read again before the
# timing repair that the tree step leaves to this script.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Tap balance
# ----------------------------------------------------------------------

# The tree builder balances each tap's tree on its own, and tap 0, with
# the west cluster, is deeper than the rest. Every tap is delayed to the
# latest tap's mean latency at SS, and every slice's clock pin to that
# mean less the slice's own latency from its view, by buffers ahead of
# the tap buffer or the pin.
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set stage_ps 22.0

# tap of a clock net, found through the buffers above it
proc tap_of {net} {
  global tap_cache
  set name [$net getName]
  if {[info exists tap_cache($name)]} {
    return $tap_cache($name)
  }
  set tap ""
  if {[regexp {^clk_tap_([0-9]+)$} $name -> index]} {
    set tap $index
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set input [[[$iterm getInst] findITerm A] getNet]
        if {$input ne "NULL"} {
          set tap [tap_of $input]
        }
      }
    }
  }
  set tap_cache($name) $tap
  return $tap
}

# count buffers in series ahead of one pin
proc delay_pin {iterm count name} {
  global block delay_master
  set net [$iterm getNet]
  set location [iterm_center $iterm]
  $iterm disconnect
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [odb::dbInst_create $block $delay_master ${name}_$stage]
    set output [odb::dbNet_create $block ${name}_$stage]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set net $output
  }
  $iterm connect $net
}

# the slice's own latency, midway between its view's shortest and
# longest clock tree paths
set slice_ps ""
foreach library $::env(SLOW_LIB_FILES) {
  if {[string match *dcs_slice_slow.lib $library]} {
    set file [open $library r]
    set text [read $file]
    close $file
    set values [regexp -all -inline {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text]
    set times [lmap {match value} $values {set value}]
    set slice_ps [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
}
if {$slice_ps eq ""} {
  utl::error FLW 967 "clock: no clock tree path in the slow slice view"
}

set sums {}
set counts {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || ![dict exists $corners slow]} {
    continue
  }
  set tap [tap_of [$iterm getNet]]
  if {$tap eq ""} {
    continue
  }
  dict incr counts $tap
  if {![dict exists $sums $tap]} {
    dict set sums $tap 0.0
  }
  dict set sums $tap [expr {[dict get $sums $tap] + [dict get $corners slow] * 1e12}]
}
set means [dict map {tap sum} $sums {expr {$sum / [dict get $counts $tap]}}]

# Slice pins hang on the level 2 nodes, ahead of the taps, and are read
# before any stage is added.
set pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcs_slice"} {
    set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
    set arrival_ps [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
    lappend pins [list [$inst findITerm clk] [$inst getName] $arrival_ps]
  }
}

# The target is the latest tap, or the latest slice's flops where a
# slice pin cannot come earlier.
set target [tcl::mathfunc::max {*}[dict values $means] \
              {*}[lmap entry $pins {expr {[lindex $entry 2] + $slice_ps}}]]

foreach tap [lsort -integer [dict keys $means]] {
  set stages [expr {round(($target - [dict get $means $tap]) / $stage_ps)}]
  if {$stages > 0} {
    delay_pin [[$block findInst clk_tap_$tap] findITerm A] $stages clk_tap_delay_$tap
  }
  utl::info FLW 968 "clock: tap $tap mean [format %.1f [dict get $means $tap]] ps, $stages stages added"
}
# The port budgets count from the mean arrival at the top's registers,
# which the tap stages move by more than their count says, since the
# first stage also drives the wire from the trunk. The slice pins are
# therefore set against the mean measured after the taps are delayed.
# Every pin gets one stage at least, so that a buffer beside it drives
# the slice's clock, since the level-2 node's long wire alone gave the
# pin 257 ps of slew at FF.
estimate_parasitics -placement
lassign [::clock_arrival::measure clk] clock_name registers register_means
set mean_ps [expr {[dict get $register_means slow] * 1e12}]
utl::info FLW 970 "clock: top registers' mean [format %.1f $mean_ps] ps after the tap stages"

foreach entry $pins {
  lassign $entry iterm name arrival_ps
  set stages [expr {max(1, round(($mean_ps - $slice_ps - $arrival_ps) / $stage_ps))}]
  if {$stages > 0} {
    delay_pin $iterm $stages clk_${name}_delay
  }
  utl::info FLW 969 "clock: $name pin at [format %.1f $arrival_ps] ps, slice [format %.1f $slice_ps] ps, $stages stages added"
}

detailed_placement

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The port budgets follow the new mean arrival.
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
