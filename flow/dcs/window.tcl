# ----------------------------------------------------------------------
# window.tcl
# Slack at the slices' input pins, one corner a session
# ----------------------------------------------------------------------

# The top's ports reach the slices' input pins through an input buffer
# and the hold buffers that the flow put there. Setup binds at SS and
# hold at FF, and each is read here in a session with that corner alone,
# as sign-off reads it: with several corners loaded, at_mean_arrival
# picks another reference register, and the flow's hold repair on the
# routed f7 saw 12 ps less hold at hbm_cmd_ready than sign-off's
# extraction read alone (t13). scripts/port_window.py turns the tables
# into the ECO's plan.
#
# Settings (environment):
#   WINDOW_CORNER  SS or FF
#   WINDOW_DB      routed top database
#   WINDOW_SPEF    sign-off's SPEF of the same corner
#   WINDOW_VIEW    the slice's Liberty view of the same corner
#   WINDOW_SDC     constraints of the functional mode
#   WINDOW_SEQ_DIR sequential libraries from scripts/gate_liberty.tcl
#   WINDOW_OUT     table written
#   WINDOW_EDIT    optional: a candidate, steps joined by '+': CELL adds
#                  a cell of that master ahead of each listed pin,
#                  swap:CELL changes the pin's driver to that master, and
#                  cut takes the driver out where it is a hold buffer or
#                  an earlier plan's cell (the pin is then left out of
#                  the table where it is not)
#   WINDOW_PINS    with WINDOW_EDIT: the slice pins it applies to
#   WINDOW_PRE     optional: plan files whose 'swap INST MASTER' lines
#                  (the top's trunk plan, flow/dcs/trunk_plan.txt) and
#                  'delay NET MASTER X Y' lines (the clock plan of
#                  flow/dcs/clock_plan.tcl) are applied before the
#                  constraints are read, so that the tables and the port
#                  reference see the layout that the ECO makes. A delay
#                  stage's new nets have no extracted wire: on the r3w
#                  top, three stages behind clk_lockup_0 moved its
#                  latches' clock arrival at SS by 69.4 ps and four
#                  behind clk_lockup_3 by 92.5 ps, 23.1 ps a stage
#                  against the plan's 22.4 (t20)
#
# Without an edit, each line holds a slice input pin or a link stage
# register's data pin, the slack of its worst path at this corner (setup
# at SS, hold at FF, both in ps), the path's startpoint, and each top
# cell on the path as instance:master:stage delay. With an edit, each line holds the pin,
# the candidate, and the setup and hold slack after it.

set corner $::env(WINDOW_CORNER)
if {$corner ni {SS FF}} {
  error "WINDOW_CORNER is SS or FF, not $corner"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set folder [expr {$group eq "SEQ" ? $::env(WINDOW_SEQ_DIR) : $lib_dir}]
    set found [glob -nocomplain $folder/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib*]
    if {[llength $found] != 1} {
      error "window: no library ${group} ${flavour} ${corner} in $folder"
    }
    read_liberty [lindex $found 0]
  }
}
read_liberty $::env(WINDOW_VIEW)
read_db $::env(WINDOW_DB)
if {![file exists $::env(WINDOW_SPEF)]} {
  error "window: no SPEF $::env(WINDOW_SPEF)"
}
read_spef $::env(WINDOW_SPEF)

# Takes a buffer out as the ECO's 'remove' does: its loads join its
# input net. The joined pins keep no wire of their own in the SPEF.
proc window_cut {name} {
  set inst [[ord::get_db_block] findInst $name]
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
}

# A clock plan's stage.
set ::window_delay_count 0
proc window_delay {net_name master location} {
  set net [get_nets $net_name]
  insert_buffer -buffer_cell $master -net $net \
    -load_pins [get_pins -of_objects $net -filter "direction==input"] \
    -location $location -buffer_name window_delay_$::window_delay_count \
    -net_name window_delay_net_$::window_delay_count
  incr ::window_delay_count
}

set pre_count 0
if {[info exists ::env(WINDOW_PRE)]} {
  foreach plan_file $::env(WINDOW_PRE) {
    set handle [open $plan_file]
    foreach line [split [read $handle] "\n"] {
      if {$line eq "" || [string index $line 0] eq "#"} { continue }
      set fields [split $line "\t"]
      set kind [lindex $fields 0]
      if {$kind eq "delay"} {
        # a clock plan's stage (flow/dcs/clock_plan.tcl), put in as the
        # ECO puts it: a buffer ahead of all the net's loads
        if {[llength $fields] != 5 || [llength [get_nets -quiet [lindex $fields 1]]] != 1} {
          error "window: pre-edit line '$line' in $plan_file is not 'delay NET MASTER X Y' on an existing net"
        }
        window_delay [lindex $fields 1] [lindex $fields 2] [lrange $fields 3 4]
        incr pre_count
        continue
      }
      if {!(($kind eq "swap" && [llength $fields] == 3) || ($kind eq "remove" && [llength $fields] == 2))
          || [llength [get_cells -quiet [lindex $fields 1]]] != 1} {
        error "window: pre-edit line '$line' in $plan_file is not 'swap INST MASTER', 'remove INST' or 'delay NET MASTER X Y' on an existing cell or net"
      }
      if {$kind eq "swap"} {
        replace_cell [lindex $fields 1] [lindex $fields 2]
      } else {
        window_cut [lindex $fields 1]
      }
      incr pre_count
    }
    close $handle
  }
  puts "WINDOW pre-edit: $pre_count lines of $::env(WINDOW_PRE)"
}
set ::clock_tree_built 1
read_sdc $::env(WINDOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(WINDOW_OUT) w]

proc window_driver {pin} {
  set net [get_nets -of_objects [get_pins $pin]]
  set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
  if {[llength $driver] != 1} {
    error "window: $pin has [llength $driver] drivers"
  }
  return [get_cells -of_objects $driver]
}

if {[info exists ::env(WINDOW_EDIT)] && $::env(WINDOW_EDIT) ne ""} {
  set edit $::env(WINDOW_EDIT)
  set count 0
  set skipped {}
  foreach pin $::env(WINDOW_PINS) {
    set driver [window_driver $pin]
    set beside $driver
    if {[get_property $driver ref_name] eq "dcs_slice"} {
      set beside [get_cells -of_objects [get_pins $pin]]
    }
    lassign [[sta::sta_to_db_inst $beside] getLocation] x y
    foreach step [split $edit +] {
      # a link stage register's data pin may be driven by the slice itself
      if {[string match swap:* $step] && [get_property $driver ref_name] eq "dcs_slice"} {
        lappend skipped $pin
        break
      }
      if {$step eq "cut"} {
        # only a cell that the plan may remove (scripts/port_window.py)
        if {![regexp {^(hold|eco_window)} [get_full_name $driver]]} {
          lappend skipped $pin
          break
        }
        window_cut [get_full_name $driver]
        set driver [window_driver $pin]
      } elseif {[string match swap:* $step]} {
        replace_cell [get_full_name $driver] [string range $step 5 end]
      } else {
        insert_buffer -buffer_cell $step -net [get_nets -of_objects [get_pins $pin]] -load_pins [get_pins $pin] \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name window_$count -net_name window_net_$count
        incr count
      }
    }
  }
  foreach pin $::env(WINDOW_PINS) {
    if {$pin in $skipped} { continue }
    puts $out [format "%s\t%s\t%.1f\t%.1f" $pin $edit \
      [get_property [get_pins $pin] slack_max] [get_property [get_pins $pin] slack_min]]
  }
  close $out
  puts "WINDOW $corner $edit: [llength $::env(WINDOW_PINS)] pins"
  exit 0
}

# The link stages' registers take the slices' outputs. The slice views
# carry each output's latest arc alone, so their hold here is an
# estimate that the plan corrects from flat timing.
set link_pins {}
foreach inst [$block getInsts] {
  if {[string match u_link_* [$inst getName]] && [$inst findITerm D] ne "NULL"} {
    lappend link_pins [get_pins [$inst getName]/D]
  }
}
if {[llength $link_pins] < 1000} {
  error "window: only [llength $link_pins] link stage data pins"
}

set side [expr {$corner eq "SS" ? "max" : "min"}]
set count 0
foreach pin [concat [get_pins u_slice_*/*] $link_pins] {
  if {[get_property $pin direction] ne "input"} { continue }
  set name [get_full_name $pin]
  # the clock, supplies and pins held by case analysis or tied
  if {[regexp {^u_slice_.*/(clk|VDD|VSS|scan_en|scan_mode|slice_id.*|rst_n)$} $name]} { continue }
  if {[llength [get_nets -quiet -of_objects $pin]] == 0} { continue }
  set paths [find_timing_paths -to $pin -path_delay $side -group_path_count 1]
  if {[llength $paths] == 0} { continue }
  set path [lindex $paths 0]
  set cells {}
  set open_inst ""
  foreach point [get_property $path points] {
    set point_pin [get_property $point pin]
    set point_name [get_full_name $point_pin]
    set arrival [get_property $point arrival]
    if {$open_inst ne "" && ![string match ${open_inst}/* $point_name]} {
      lappend cells [format "%s:%s:%.1f" $open_inst $open_master [expr {$arrival - $open_arrival}]]
      set open_inst ""
    }
    if {[get_property $point_pin direction] eq "input" && [string first / $point_name] > 0 &&
        ![string match u_slice_* $point_name]} {
      set inst [get_cells -of_objects $point_pin]
      set open_inst [get_full_name $inst]
      set open_master [get_property $inst ref_name]
      set open_arrival $arrival
    }
  }
  puts $out [format "%s\t%.1f\t%s\t%s" $name [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [join $cells ,]]
  incr count
}
close $out
if {$count < 1000} {
  error "window: only $count slice input pins timed"
}
puts "WINDOW $corner: $count pins"
