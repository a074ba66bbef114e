# ----------------------------------------------------------------------
# clock_plan.tcl
# Top register groups aligned to their slices, as an ECO plan
# ----------------------------------------------------------------------

# Each trunk tap feeds a slice's clock pin and a five-stage delay line,
# whose end drives the roots of the link stage's tree, of the lockup
# latches' tree and, at one tap, of the cluster's tree. The line was
# sized against tree-stage views, and on f7_eco the top's registers sit
# 20 to 50 ps before their slice's registers at SS and the lockup
# latches about 80 ps before, which sets the block's skew. This session
# times the routed top at SS alone on sign-off's extraction with the
# slice's slow view, and gives each root the number of tree buffers
# that brings its registers' mean nearest to the mean of the slice
# registers behind the same tap (the slice pin's arrival plus the
# slice's own mean latency). flow/common/eco.tcl applies the plan.
#
# Settings (environment):
#   CLOCK_PLAN_DB          routed top database
#   CLOCK_PLAN_SPEF        sign-off's SPEF at SS
#   CLOCK_PLAN_VIEW        the slice's slow Liberty view
#   CLOCK_PLAN_SDC         constraints of the functional mode
#   CLOCK_PLAN_SEQ_DIR     sequential libraries from scripts/gate_liberty.tcl
#   CLOCK_PLAN_SLICE_MEAN  the slice's mean register latency at SS (ps)
#   CLOCK_PLAN_STAGE       delay of one tree buffer at SS (ps)
#   CLOCK_PLAN_BUFFER      tree buffer master
#   CLOCK_PLAN_OUT         plan written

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
read_liberty $::env(CLOCK_PLAN_VIEW)
read_db $::env(CLOCK_PLAN_DB)
if {![file exists $::env(CLOCK_PLAN_SPEF)]} {
  error "clock_plan: no SPEF $::env(CLOCK_PLAN_SPEF)"
}
read_spef $::env(CLOCK_PLAN_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_PLAN_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slice_mean $::env(CLOCK_PLAN_SLICE_MEAN)
set stage $::env(CLOCK_PLAN_STAGE)

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# The top's registers, as sign-off counts them, with the slices left out
if {[info commands ::clock_arrival::latencies] eq ""} {
  error "clock_plan: the SDC did not source /opt/signoff/sdc.tcl"
}
set arrival [dict create]
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    dict set arrival [get_full_name $pin] [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
}
if {[dict size $arrival] == 0} {
  error "clock_plan: no register clock pin has an arrival"
}

proc pin_of {cell port} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $port} { return $pin }
  }
  return ""
}

proc loads_of {net} {
  return [get_pins -of_objects $net -filter "direction==input"]
}

proc is_stage {cell} {
  return [string match {BUF*} [get_property $cell ref_name]]
}

# arrivals of every sink below a clock net, through its buffers
proc tree_times {net} {
  global arrival
  set times {}
  foreach pin [loads_of $net] {
    set name [get_full_name $pin]
    if {[dict exists $arrival $name]} {
      lappend times [dict get $arrival $name]
    } elseif {[is_stage [$pin instance]]} {
      lappend times {*}[tree_times [get_nets -of_objects [pin_of [$pin instance] Y]]]
    }
  }
  return $times
}

proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times [::clock_arrival::at_vertex $vertex rise]
  return [expr {[lindex [dict values [dict get $times clk]] 0] * 1e12}]
}

# ----------------------------------------------------------------------
# Roots behind each tap
# ----------------------------------------------------------------------

set plan {}
foreach slice [get_cells -filter "ref_name==dcs_slice" *] {
  set slice_pin [pin_of $slice clk]
  set target [expr {[clock_arrival $slice_pin] + $slice_mean}]
  set tap [get_nets -of_objects $slice_pin]

  # The delay line: single-load stages from the tap to the line's end
  set line {}
  foreach pin [loads_of $tap] {
    if {$pin ne $slice_pin && [is_stage [$pin instance]]} {
      lappend line [$pin instance]
    }
  }
  if {[llength $line] != 1} {
    error "clock_plan: tap of [get_full_name $slice] feeds [llength $line] stages besides the slice"
  }
  set net [get_nets -of_objects [pin_of [lindex $line 0] Y]]
  while {[llength [loads_of $net]] == 1} {
    set net [get_nets -of_objects [pin_of [[lindex [loads_of $net] 0] instance] Y]]
  }

  foreach pin [loads_of $net] {
    set root [$pin instance]
    set root_net [get_nets -of_objects [pin_of $root Y]]
    set times [tree_times $root_net]
    if {[llength $times] == 0} { continue }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set count [expr {int(round(($target - $mean) / $stage))}]
    utl::info FLW 965 [format "clock_plan: %s behind %s: %d registers, mean %.1f ps, target %.1f ps, %d stages" \
      [get_full_name $root] [get_full_name $slice] [llength $times] $mean $target $count]
    lassign [[sta::sta_to_db_inst $root] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      lappend plan [list delay [get_full_name $root_net] $::env(CLOCK_PLAN_BUFFER) \
        [format %.3f [expr {double($x) / $dbu}]] [format %.3f [expr {double($y) / $dbu}]]]
    }
  }
}

# ----------------------------------------------------------------------
# Plan
# ----------------------------------------------------------------------

set handle [open $::env(CLOCK_PLAN_OUT) w]
puts $handle "# Generated by flow/dcs/clock_plan.tcl from $::env(CLOCK_PLAN_DB)"
puts $handle "# slice mean latency $slice_mean ps, one stage $stage ps, both at SS"
foreach line $plan {
  puts $handle [join $line "\t"]
}
close $handle
utl::info FLW 966 "clock_plan: [llength $plan] lines in $::env(CLOCK_PLAN_OUT)"
