# ----------------------------------------------------------------------
# clock_plan.tcl
# Slice clock outliers, as an ECO plan
# ----------------------------------------------------------------------

# The routed slice f4_eco spreads its register clocks over 109.7 ps at
# SS, against 75.1 ps before its ECO (s22, s23). The tail is a few
# groups of sinks: flops behind the ECO's own split of a leaf that
# also fed the register file's clock pins, that register file at the
# end of a long leaf wire, and gated branches with fewer stages than the
# free tree. This session times the routed slice at SS alone, on
# sign-off's extraction, and writes the plan that flow/common/eco.tcl
# applies:
#   drive INST PIN NET    a split leaf buffer fed from one stage up
#   move INST X Y         a leaf buffer placed at the late macro pins
#   delay NET MASTER X Y  a tree buffer behind an early clock gate
#
# Settings (environment):
#   CLOCK_PLAN_DB       routed slice database
#   CLOCK_PLAN_SPEF     sign-off's SPEF at SS
#   CLOCK_PLAN_SDC      constraints of the functional mode
#   CLOCK_PLAN_SEQ_DIR  sequential libraries from scripts/gate_liberty.tcl
#   CLOCK_PLAN_LATE     ps above the mean that marks a late group
#   CLOCK_PLAN_EARLY    ps below the mean that marks an early group
#   CLOCK_PLAN_BUFFER   tree buffer master
#   CLOCK_PLAN_OUT      plan written

# ----------------------------------------------------------------------
# Slow corner alone
# ----------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set folder [expr {$group eq "SEQ" ? $::env(CLOCK_PLAN_SEQ_DIR) : $lib_dir}]
    set found [glob -nocomplain $folder/asap7sc7p5t_${group}_${flavour}_SS_nldm_${stamp}.lib*]
    if {[llength $found] != 1} {
      error "clock_plan: no library ${group} ${flavour} SS in $folder"
    }
    read_liberty [lindex $found 0]
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_db $::env(CLOCK_PLAN_DB)
if {![file exists $::env(CLOCK_PLAN_SPEF)]} {
  error "clock_plan: no SPEF $::env(CLOCK_PLAN_SPEF)"
}
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(CLOCK_PLAN_SPEF)] 1]
read_spef $::env(CLOCK_PLAN_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $::env(CLOCK_PLAN_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set late_ps $::env(CLOCK_PLAN_LATE)
set early_ps $::env(CLOCK_PLAN_EARLY)

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Each register's and macro's active edge, as sign-off counts it
if {[info commands ::clock_arrival::latencies] eq ""} {
  error "clock_plan: the SDC did not source /opt/signoff/sdc.tcl"
}
set arrival [dict create]
set pin_object [dict create]
set total 0.0
dict for {clock pins} [::clock_arrival::latencies] {
  dict for {pin corners} $pins {
    set time [expr {[lindex [dict values $corners] 0] * 1e12}]
    dict set arrival [get_full_name $pin] $time
    dict set pin_object [get_full_name $pin] $pin
    set total [expr {$total + $time}]
  }
}
if {[dict size $arrival] == 0} {
  error "clock_plan: no register clock pin has an arrival"
}
set mean [expr {$total / [dict size $arrival]}]
utl::info FLW 960 [format "clock_plan: %d clock pins, mean %.1f ps" [dict size $arrival] $mean]

proc sink_times {net} {
  global arrival
  set times {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set name [get_full_name $pin]
    if {[dict exists $arrival $name]} {
      lappend times [dict get $arrival $name]
    }
  }
  return $times
}

proc driver_of {net} {
  set pins [get_pins -of_objects $net -filter "direction==output"]
  if {[llength $pins] != 1} { return "" }
  return [lindex $pins 0]
}

proc pin_of {cell port} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $port} { return $pin }
  }
  return ""
}

proc is_buffer {cell} {
  return [string match BUF* [get_property $cell ref_name]]
}

# arrivals of every sink below a clock net, through its buffers
proc tree_times {net} {
  global arrival
  set times {}
  foreach pin [get_pins -of_objects $net -filter "direction==input"] {
    set name [get_full_name $pin]
    if {[dict exists $arrival $name]} {
      lappend times [dict get $arrival $name]
    } elseif {[is_buffer [$pin instance]] || [string match INV* [get_property [$pin instance] ref_name]]} {
      set output [pin_of [$pin instance] Y]
      if {$output ne ""} {
        lappend times {*}[tree_times [get_nets -of_objects $output]]
      }
    }
  }
  return $times
}

set plan {}

# ----------------------------------------------------------------------
# Split leaves one stage too deep
# ----------------------------------------------------------------------

# A leaf net that the ECO split keeps its old leaf buffer, so its sinks
# hang one buffer deeper than the rest of the tree. A late buffer whose
# parent also drives sinks of its own is fed from the net above that
# parent instead.
set leaf_times [dict create]
set cell_object [dict create]
dict for {name time} $arrival {
  set driver [driver_of [get_nets -of_objects [dict get $pin_object $name]]]
  if {$driver ne ""} {
    dict lappend leaf_times [get_full_name [$driver instance]] $time
    dict set cell_object [get_full_name [$driver instance]] [$driver instance]
  }
}
set moved_drivers {}
dict for {buffer_name times} $leaf_times {
  set buffer [dict get $cell_object $buffer_name]
  if {![is_buffer $buffer]} { continue }
  set average [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  if {$average <= $mean + $late_ps} { continue }
  set input [get_nets -of_objects [pin_of $buffer A]]
  set parent_pin [driver_of $input]
  if {$parent_pin eq "" || ![is_buffer [$parent_pin instance]]} { continue }
  set parent [$parent_pin instance]
  if {![dict exists $leaf_times [get_full_name $parent]]} { continue }
  set above [get_nets -of_objects [pin_of $parent A]]
  if {![string match clk* [get_full_name $above]]} { continue }
  lappend plan [list drive [get_full_name $buffer] A [get_full_name $above]]
  dict set moved_drivers [get_full_name $parent] $parent
  utl::info FLW 961 [format "clock_plan: %s (%d sinks, mean %.1f ps) fed from %s" \
    [get_full_name $buffer] [llength $times] $average [get_full_name $above]]
}

# ----------------------------------------------------------------------
# Late macro clock pins
# ----------------------------------------------------------------------

# A leaf buffer left driving only late macro clock pins is placed beside
# them, just off the macro's nearest edge, so that its long wire moves
# to its input, where it carries only one buffer's pin.
set redriven [dict create]
foreach line $plan {
  dict set redriven [lindex $line 1] 1
}
dict for {name parent} $moved_drivers {
  set output [get_nets -of_objects [pin_of $parent Y]]
  set macro_pins {}
  set other 0
  foreach pin [get_pins -of_objects $output -filter "direction==input"] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_pins [list $inst [get_full_name $pin]]
    } elseif {![dict exists $redriven [$inst getName]]} {
      incr other
    }
  }
  if {$other > 0 || [llength $macro_pins] == 0} { continue }
  set latest 0.0
  set sx 0
  set sy 0
  foreach entry $macro_pins {
    lassign $entry inst pin_name
    if {[dict exists $arrival $pin_name]} {
      set latest [expr {max($latest, [dict get $arrival $pin_name])}]
    }
    set iterm [$inst findITerm [lindex [split $pin_name /] end]]
    set box [$iterm getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
  }
  if {$latest <= $mean + $late_ps} { continue }
  set x [expr {$sx / [llength $macro_pins]}]
  set y [expr {$sy / [llength $macro_pins]}]
  set outline [[lindex $macro_pins 0 0] getBBox]
  set gap [expr {int(1.5 * $dbu)}]
  set distances [list \
    [expr {$x - [$outline xMin]}] [list [expr {[$outline xMin] - $gap - 2 * $dbu}] $y] \
    [expr {[$outline xMax] - $x}] [list [expr {[$outline xMax] + $gap}] $y] \
    [expr {$y - [$outline yMin]}] [list $x [expr {[$outline yMin] - $gap - $dbu}]] \
    [expr {[$outline yMax] - $y}] [list $x [expr {[$outline yMax] + $gap}]]]
  set nearest [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
  lassign $nearest px py
  lappend plan [list move $name [format %.3f [expr {double($px) / $dbu}]] [format %.3f [expr {double($py) / $dbu}]]]
  utl::info FLW 962 [format "clock_plan: %s moved beside %d macro clock pins (latest %.1f ps)" \
    $name [llength $macro_pins] $latest]
}

# ----------------------------------------------------------------------
# Early gated branches
# ----------------------------------------------------------------------

# A clock gate whose every register is early by more than
# CLOCK_PLAN_EARLY gets one tree buffer behind it, beside the gate.
foreach gate [get_cells -hierarchical *] {
  if {![string match ICG* [get_property $gate ref_name]]} { continue }
  set gclk [pin_of $gate GCLK]
  set gated [get_nets -of_objects $gclk]
  set times [tree_times $gated]
  if {[llength $times] == 0} { continue }
  set latest [tcl::mathfunc::max {*}$times]
  if {$latest >= $mean - $early_ps} { continue }
  lassign [[sta::sta_to_db_inst $gate] getLocation] gx gy
  lappend plan [list delay [get_full_name $gated] $::env(CLOCK_PLAN_BUFFER) \
    [format %.3f [expr {double($gx) / $dbu}]] [format %.3f [expr {double($gy) / $dbu}]]]
  utl::info FLW 963 [format "clock_plan: %s delayed (%d registers, %.1f to %.1f ps)" \
    [get_full_name $gate] [llength $times] [tcl::mathfunc::min {*}$times] $latest]
}

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

set handle [open $::env(CLOCK_PLAN_OUT) w]
puts $handle "# Generated by flow/dcs_slice/clock_plan.tcl from $::env(CLOCK_PLAN_DB)"
puts $handle [format "# mean clock arrival %.1f ps at SS, late above +%s ps, early below -%s ps" $mean $late_ps $early_ps]
foreach line $plan {
  puts $handle [join $line "\t"]
}
close $handle
utl::info FLW 964 "clock_plan: [llength $plan] lines in $::env(CLOCK_PLAN_OUT)"
