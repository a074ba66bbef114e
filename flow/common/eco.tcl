# ----------------------------------------------------------------------
# eco.tcl
# Clock slew, data slew, setup and hold repair on a routed level
# ----------------------------------------------------------------------

# The first sign-off run of the routed slice (s18) found 49 to 63 pins
# over the 320 ps slew limit, most of them behind the return buffer's
# macro outputs, 153 endpoints short of setup by up to 28 ps, and 131
# register clock pins over the 60 ps clock slew limit at TT on 20 leaf
# nets of the tracker's entry clocks. The top's (t09) missed hold at the
# HBM ports by up to 45 ps and clock slew on 49 link-stage pins. This
# stage repairs them on the routed database, with the flow's final
# parasitics at every corner, and writes 6_0_eco.odb with the touched
# nets globally routed again. eco_route.tcl then routes them in
# detail. Sign-off's extraction of the slice read the same clock slew
# (90.9 ps at TT); the flow missed it since it neither times the
# typical corner nor repairs clock nets.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
source $::env(LAYER_PARASITICS_FILE)

# Sign-off's own extraction, one file a corner, where ECO_SPEF_DIR names
# it. The flow's final SPEF took other via resistances, and the s20
# repair on it saw 8 slew violations where sign-off saw 35.
set spef_names {slow SS fast FF typ TT}
foreach corner $::env(CORNERS) {
  if {[info exists ::env(ECO_SPEF_DIR)] && $::env(ECO_SPEF_DIR) ne ""} {
    set spef [file join $::env(ECO_SPEF_DIR) [dict get $spef_names $corner].spef]
  } else {
    set spef $::env(ECO_SPEF)
  }
  if {![file exists $spef]} {
    utl::error FLW 973 "eco: no parasitics in $spef"
  }
  read_spef -corner $corner $spef
}

# The constraints come after the parasitics: the SDC places the port
# budgets on the register nearest the mean clock arrival, and read
# before them it chose one from unextracted arrivals. The f4_clk ECO
# then judged the slice's inputs 10 to 15 ps away from sign-off
# (l2_req_valid setup 3.8 ps against sign-off's 19.1 ps at SS).
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
# ECO_TCL names a script of supply shapes that the ECO adds (the top's
# M7 straps over the slices, flow/dcs/straps.tcl).
if {[env_var_exists_and_non_empty ECO_TCL]} {
  source $::env(ECO_TCL)
}
# From here the global router follows every new and changed net, the
# split clock nets included.
global_route -start_incremental
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

# ----------------------------------------------------------------------
# Plans: the slices' input pins (top), clock plans, the slice's inputs
# ----------------------------------------------------------------------

# ECO_PLAN names a plan from scripts/port_window.py, written from
# sessions with one corner each, since this session loads several and
# reads another port reference (flow/dcs/window.tcl). 'remove INST'
# takes a hold buffer out and joins its loads to its input net, 'swap
# INST MASTER' changes a cell's master, and 'add PIN MASTER' puts a
# cell ahead of a pin (a slice pin, a link stage register's D pin, or a
# register's D pin in the slice's own plan, flow/dcs_slice/port_plan.txt),
# beside the pin's driver. A clock plan from flow/dcs_slice/clock_plan.tcl
# adds 'drive INST PIN NET', which moves a pin to another net, 'move INST
# X Y', which places a cell anew, and 'delay NET MASTER X Y', which puts
# a buffer ahead of a net's loads. 'gate PIN MASTER NET' puts a
# two-input cell ahead of a pin, its other input on NET (the slice's
# reset plan, flow/dcs_slice/reset_plan_r3.txt).
set plan_nets {}
set plan_changed {}
if {[info exists ::env(ECO_PLAN)] && $::env(ECO_PLAN) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set plan_counts [dict create remove 0 swap 0 add 0 drive 0 move 0 delay 0 gate 0]
  # ECO_PLAN may name several plans (the top's trunk plan and its
  # window plan), applied in that order.
  set plan_lines {}
  foreach plan_file $::env(ECO_PLAN) {
    set handle [open $plan_file]
    lappend plan_lines {*}[split [read $handle] "\n"]
    close $handle
  }
  foreach line $plan_lines {
    if {$line eq "" || [string index $line 0] eq "#"} { continue }
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      remove {
        set inst [$block findInst [lindex $fields 1]]
        if {$inst eq "NULL" || [llength $fields] != 2} {
          utl::error FLW 989 "eco: plan line '$line' names no instance"
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getBTerms]] > 0} {
          utl::error FLW 990 "eco: [$inst getName] drives a port, and the plan removes only buffers ahead of cells"
        }
        foreach iterm [$output getITerms] {
          if {[$iterm getInst] ne $inst} {
            $iterm disconnect
            $iterm connect $input
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        lappend plan_nets $input
      }
      swap {
        # the database keeps a flattened name's brackets escaped, and a
        # slash in a name that the tree builder made from a net's name
        set name [lindex $fields 1]
        if {[llength $fields] != 3 || ([$block findInst $name] eq "NULL" &&
            [$block findInst [string map {[ \\[ ] \\]} $name]] eq "NULL" &&
            [$block findInst [string map {/ \\/ [ \\[ ] \\]} $name]] eq "NULL")} {
          utl::error FLW 989 "eco: plan line '$line' names no instance"
        }
        replace_cell [lindex $fields 1] [lindex $fields 2]
      }
      add {
        if {[llength $fields] != 3} {
          utl::error FLW 989 "eco: plan line '$line' is not 'add PIN MASTER'"
        }
        set pin [get_pins [lindex $fields 1]]
        set net [get_nets -of_objects $pin]
        set driver [sta::sta_to_db_inst [get_cells -of_objects \
                      [get_pins -of_objects $net -filter "direction==output"]]]
        # a slice output's load gets its cell beside the load
        if {[[$driver getMaster] getName] eq "dcs_slice"} {
          set driver [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        }
        lassign [$driver getLocation] x y
        set count [dict get $plan_counts add]
        insert_buffer -buffer_cell [lindex $fields 2] -net $net -load_pins $pin \
          -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
          -buffer_name eco_window_$count -net_name eco_window_net_$count
      }
      drive {
        set inst [$block findInst [lindex $fields 1]]
        set net [$block findNet [lindex $fields 3]]
        if {$inst eq "NULL" || $net eq "NULL" || [llength $fields] != 4} {
          utl::error FLW 989 "eco: plan line '$line' is not 'drive INST PIN NET'"
        }
        set iterm [$inst findITerm [lindex $fields 2]]
        lappend plan_nets [$iterm getNet] $net
        $iterm disconnect
        $iterm connect $net
        lappend plan_changed $inst
      }
      move {
        set inst [$block findInst [lindex $fields 1]]
        if {$inst eq "NULL" || [llength $fields] != 4} {
          utl::error FLW 989 "eco: plan line '$line' is not 'move INST X Y'"
        }
        $inst setLocation [expr {round([lindex $fields 2] * $dbu)}] [expr {round([lindex $fields 3] * $dbu)}]
        $inst setPlacementStatus PLACED
        lappend plan_changed $inst
      }
      delay {
        if {[llength $fields] != 5} {
          utl::error FLW 989 "eco: plan line '$line' is not 'delay NET MASTER X Y'"
        }
        set net [get_nets [lindex $fields 1]]
        set count [dict get $plan_counts delay]
        insert_buffer -buffer_cell [lindex $fields 2] -net $net \
          -load_pins [get_pins -of_objects $net -filter "direction==input"] \
          -location [lrange $fields 3 4] -buffer_name eco_delay_$count -net_name eco_delay_net_$count
      }
      gate {
        # 'gate PIN MASTER NET': a two-input cell of MASTER ahead of PIN,
        # beside PIN's cell, with its A input on NET and its B input on
        # the pin's old net (a reset on a controlling gate)
        if {[llength $fields] != 4 || [llength [get_pins -quiet [lindex $fields 1]]] != 1} {
          utl::error FLW 989 "eco: plan line '$line' is not 'gate PIN MASTER NET' on an existing pin"
        }
        set iterm [sta::sta_to_db_pin [get_pins [lindex $fields 1]]]
        set master [[ord::get_db] findMaster [lindex $fields 2]]
        set control [$block findNet [lindex $fields 3]]
        if {$master eq "NULL" || $control eq "NULL" || [$master findMTerm A] eq "NULL" ||
            [$master findMTerm B] eq "NULL" || [$master findMTerm Y] eq "NULL"} {
          utl::error FLW 989 "eco: plan line '$line' names no two-input master or no net"
        }
        set count [dict get $plan_counts gate]
        set old [$iterm getNet]
        set gate [odb::dbInst_create $block $master eco_gate_$count]
        set gate_net [odb::dbNet_create $block eco_gate_net_$count]
        $iterm disconnect
        $iterm connect $gate_net
        [$gate findITerm A] connect $control
        [$gate findITerm B] connect $old
        [$gate findITerm Y] connect $gate_net
        lassign [[$iterm getInst] getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend plan_nets $old $control
        lappend plan_changed $gate
      }
      default {
        utl::error FLW 989 "eco: plan line '$line' is not remove, swap, add, drive, move, delay or gate"
      }
    }
    dict incr plan_counts [lindex $fields 0]
  }
  utl::info FLW 991 "eco: plan $::env(ECO_PLAN) applied: [dict get $plan_counts remove] buffers removed, \
    [dict get $plan_counts swap] cells swapped, [dict get $plan_counts add] cells added, \
    [dict get $plan_counts drive] pins driven anew, [dict get $plan_counts move] cells moved, \
    [dict get $plan_counts delay] nets buffered ahead of their loads, [dict get $plan_counts gate] gates added"
}

# ----------------------------------------------------------------------
# Leaf clock nets
# ----------------------------------------------------------------------

# A leaf net whose sinks spread over tens of microns has wire-bound
# slew, however strong its driver. Each such net gets its sinks split in
# two along its longer side, at the widest gap, and a buffer of the
# tree's cell at each half's centre, so that every sink of the net keeps
# the same number of stages. The slow corner reads 5 to 7 ps above the
# typical one on these nets, so a worst sink slew over ECO_CLOCK_SLEW
# (ps, slow corner) selects them.

proc eco_sink_slew {pin} {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} { return 0 }
  return $slew
}

set leaves {}
foreach pin [get_pins -hierarchical */CLK] {
  set net [get_nets -of_objects $pin]
  if {$net eq ""} { continue }
  set name [get_full_name $net]
  if {![dict exists $leaves $name]} {
    dict set leaves $name [list $net {} 0]
  }
  lassign [dict get $leaves $name] net sinks worst
  lappend sinks $pin
  dict set leaves $name [list $net $sinks [expr {max($worst, [eco_sink_slew $pin])}]]
}
set split_nets {}
dict for {name leaf} $leaves {
  lassign $leaf net sinks worst
  if {[llength $sinks] >= 2 && $worst > $::env(ECO_CLOCK_SLEW)} {
    lappend split_nets $leaf
  }
}

set split_count 0
foreach entry $split_nets {
  lassign $entry net sinks worst
  set points {}
  foreach pin $sinks {
    set inst [sta::sta_to_db_inst [$pin instance]]
    set box [$inst getBBox]
    lappend points [list $pin [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 1 : 2}]
  set sorted [lsort -integer -index $axis $points]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr {[lindex $sorted $i $axis] - [lindex $sorted [expr {$i - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $i
    }
  }
  set name [get_full_name $net]
  set half 0
  foreach group [list [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]] {
    set pins [lmap point $group { lindex $point 0 }]
    set sx 0
    set sy 0
    foreach point $group {
      set sx [expr {$sx + [lindex $point 1]}]
      set sy [expr {$sy + [lindex $point 2]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set x [expr {double($sx) / [llength $group] / $dbu}]
    set y [expr {double($sy) / [llength $group] / $dbu}]
    insert_buffer -buffer_cell $::env(ECO_CLOCK_BUFFER) -net $net -load_pins $pins \
      -location [list $x $y] -buffer_name eco_clkbuf_${split_count}_$half \
      -net_name eco_clknet_${split_count}_$half
    # The new names get a number appended: find the buffer as the driver.
    set driver [get_pins -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction==output"]
    set buffer [$block findInst [get_full_name [get_cells -of_objects $driver]]]
    lassign [$buffer getLocation] bx by
    utl::info FLW 985 [format "eco: %s at (%.2f, %.2f) for %d sinks" [$buffer getName] \
      [expr {double($bx) / $dbu}] [expr {double($by) / $dbu}] [llength $pins]]
    incr half
  }
  utl::info FLW 983 [format "eco: clock net %s split (%d sinks, worst %.1f ps)" $name [llength $sinks] $worst]
  incr split_count
}
utl::info FLW 984 "eco: $split_count leaf clock nets split"

# ----------------------------------------------------------------------
# Data slew, setup and hold
# ----------------------------------------------------------------------

# ECO_SLEW_MARGIN (percent, default 10) sets how far under the limits
# the repair aims. A rerouted net can come back slower than its global
# route: f4_clk's full reroute left 71 pins at FF over the 320 ps limit
# on one write buffer select net that the repair had judged inside it.
set slew_margin [expr {[env_var_exists_and_non_empty ECO_SLEW_MARGIN] ? $::env(ECO_SLEW_MARGIN) : 10}]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin -verbose
# The top's setup misses lie in the HBM ports' window, between hold
# buffers on the inputs and the slice views' arcs, where resizing gains
# nothing (f7: 4,805 cells resized, the worst slack stayed -31.9 ps).
# There ECO_SETUP is 0, and the ECO repairs slew and hold alone.
if {![info exists ::env(ECO_SETUP)] || $::env(ECO_SETUP)} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
}

# ----------------------------------------------------------------------
# Input windows
# ----------------------------------------------------------------------

# A slice input's window is the time between the latest arrival that
# every register it reaches still captures and the earliest that none
# of them captures early. The top's path to the pin must fit it, and
# the window is what the top's own spread, derates and hold buffers can
# use (flow/dcs/window.tcl). ECO_PORT_WINDOW lists 'PORT BUDGET SETUP
# HOLD' groups (ps): the port's input delay is moved SETUP later than
# its budget for the maximum and HOLD earlier than 0 for the minimum,
# the slow paths are repaired to meet the later arrival, the fast ones
# get hold buffers to meet the earlier one without losing the setup
# just gained, and the budget is then restored. So the pin keeps SETUP
# ps of setup and HOLD ps of hold at its own budget, as far as the
# repairs reach, and each port's slacks are logged before and after.
# BUDGET is the port's budget in constraints/dcs_slice.sdc.

proc eco_port_slack {port min_max} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay $min_max -group_path_count 3 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    utl::error FLW 974 "eco: no timed path from $port"
  }
  foreach path $paths {
    utl::info FLW 971 [format "eco: %s %s %.1f ps at %s" $port $min_max [get_property $path slack] \
      [get_full_name [get_property $path endpoint]]]
  }
  return [expr {[get_property [lindex $paths 0] slack]}]
}

set port_windows {}
if {[env_var_exists_and_non_empty ECO_PORT_WINDOW]} {
  set port_windows [string trim $::env(ECO_PORT_WINDOW)]
  if {[llength $port_windows] % 4 != 0} {
    utl::error FLW 975 "eco: ECO_PORT_WINDOW '$port_windows' is not a list of PORT BUDGET SETUP HOLD"
  }
  # The delays are set again on the reference register that the SDC
  # chose (constraints/dcs_slice.sdc), which replaces them; OpenSTA
  # can't unset a delay with a reference pin, and one on another
  # register would stand beside the first.
  set chosen [array names ::clock_arrival::chosen clk,*]
  if {[llength $chosen] != 1} {
    utl::error FLW 975 "eco: the SDC chose [llength $chosen] reference registers for clk, not one"
  }
  set reference [list -clock clk -reference_pin $::clock_arrival::chosen([lindex $chosen 0])]
  foreach {port budget setup hold} $port_windows {
    if {[llength [get_ports -quiet $port]] != 1} {
      utl::error FLW 975 "eco: ECO_PORT_WINDOW names no port $port"
    }
    utl::info FLW 972 [format "eco: %s before: setup %.1f ps, hold %.1f ps at its budget" \
      $port [eco_port_slack $port max] [eco_port_slack $port min]]
    set_input_delay {*}$reference -max [expr {$budget + $setup}] [get_ports $port]
    set_input_delay {*}$reference -min [expr {-$hold}] [get_ports $port]
    utl::info FLW 972 [format "eco: %s moved: setup %.1f ps, hold %.1f ps" \
      $port [eco_port_slack $port max] [eco_port_slack $port min]]
  }
  repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
}

# ----------------------------------------------------------------------
# Clock gate enables
# ----------------------------------------------------------------------

# The return buffer's R4 gate and its clones take their enable from one
# NAND2 (f4: eleven ENA pins, 212 ps of slew and 93 ps of setup at the
# gate), and the repair above left it short. Every enable net that
# still misses setup at a gate gets one buffer ahead of its ENA pins.
set enable_count 0
set enable_nets {}
foreach path [find_timing_paths -path_delay max -group_path_count 200 -slack_max 0] {
  set endpoint [get_property $path endpoint]
  if {![string match */ENA [get_full_name $endpoint]]} { continue }
  set net [get_nets -of_objects $endpoint]
  set name [get_full_name $net]
  if {[dict exists $enable_nets $name]} { continue }
  dict set enable_nets $name 1
  set loads [get_pins -of_objects $net -filter "direction==input"]
  set enables {}
  foreach pin $loads {
    if {[string match */ENA [get_full_name $pin]]} {
      lappend enables $pin
    }
  }
  if {[llength $enables] < 2} { continue }
  set sx 0
  set sy 0
  foreach pin $enables {
    set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double($sx) / [llength $enables] / $dbu}]
  set y [expr {double($sy) / [llength $enables] / $dbu}]
  insert_buffer -buffer_cell $::env(ECO_ENABLE_BUFFER) -net $net -load_pins $enables \
    -location [list $x $y] -buffer_name eco_enable_buf_$enable_count -net_name eco_enable_net_$enable_count
  utl::info FLW 980 [format "eco: enable net %s buffered ahead of %d gates at (%.2f, %.2f)" \
    $name [llength $enables] $x $y]
  dict set enable_nets [get_full_name [get_nets -of_objects [lindex $enables 0]]] 1
  incr enable_count
}
utl::info FLW 979 "eco: $enable_count clock gate enable nets buffered"
if {$enable_count > 0 && (![info exists ::env(ECO_SETUP)] || $::env(ECO_SETUP))} {
  repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
}

if {[llength $port_windows] > 0} {
  repair_timing -hold -hold_margin 0 -verbose
  foreach {port budget setup hold} $port_windows {
    utl::info FLW 972 [format "eco: %s repaired: setup %.1f ps, hold %.1f ps against the moved window" \
      $port [eco_port_slack $port max] [eco_port_slack $port min]]
    set_input_delay {*}$reference -max $budget [get_ports $port]
    set_input_delay {*}$reference -min 0 [get_ports $port]
    utl::info FLW 972 [format "eco: %s after: setup %.1f ps, hold %.1f ps at its budget" \
      $port [eco_port_slack $port max] [eco_port_slack $port min]]
  }
}

# The top's hold misses lie at the slices' pins, which the plan above
# settles one corner at a time: there ECO_HOLD is 0, or ECO_HOLD_SKIP
# names the slice's cell, whose input pins the repair then leaves to a
# later window plan while it mends the top's own paths.
if {![info exists ::env(ECO_HOLD)] || $::env(ECO_HOLD)} {
  set skipped {}
  if {[env_var_exists_and_non_empty ECO_HOLD_SKIP]} {
    set skipped [get_pins -of_objects [get_cells -filter "ref_name==$::env(ECO_HOLD_SKIP)" *] \
                   -filter "direction==input"]
    set_false_path -hold -to $skipped
  }
  repair_timing -hold -hold_margin 5 -verbose
  if {[llength $skipped] > 0} {
    unset_path_exceptions -hold -to $skipped
  }
}

# Only new and resized cells move in legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] ||
      $inst in $plan_changed} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# A new cell that abuts an old one can take the last access point of
# the old cell's pin, and the detailed router then stops on that pin
# (DRT-1231 on a scan enable pin, s19 second run). New and resized
# cells keep a site clear on either side.
foreach inst $changed {
  dpl::set_padding_inst $inst 1 1
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 981 "eco: [llength $changed] cells new or resized"

# ----------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------

# Every net on a new or resized cell, and with ECO_NEAR_UM above 0
# every signal net on a cell within that distance of one: a pin beside
# a new neighbour can lose its access point, and the detailed router
# then stops on its old wire (DRT-1231). At 1.5 um that freed 13,917
# nets, and the router's first pass ended with 23,590 violations (s19).
set dbu [$block getDbUnitsPerMicron]
set near [expr {int($::env(ECO_NEAR_UM) * $dbu)}]
set bucket [expr {5 * $dbu}]
set grid {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  for {set bx [expr {([$box xMin] - $near) / $bucket}]} {$bx <= ([$box xMax] + $near) / $bucket} {incr bx} {
    for {set by [expr {([$box yMin] - $near) / $bucket}]} {$by <= ([$box yMax] + $near) / $bucket} {incr by} {
      dict lappend grid $bx,$by $inst
    }
  }
}

set touched {}
proc eco_destroy_wire {net} {
  upvar touched touched
  if {[dict exists $touched [$net getName]]} { return }
  dict set touched [$net getName] 1
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      eco_destroy_wire $net
    }
  }
}
# input nets of the removed hold buffers
foreach net $plan_nets {
  eco_destroy_wire $net
}
set own [dict size $touched]

foreach inst [expr {$::env(ECO_NEAR_UM) > 0 ? $changed : {}}] {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $near}]
  set x1 [expr {[$box xMax] + $near}]
  set y0 [expr {[$box yMin] - $near}]
  set y1 [expr {[$box yMax] + $near}]
  set seen {}
  for {set bx [expr {$x0 / $bucket}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $grid $bx,$by]} { continue }
      foreach other [dict get $grid $bx,$by] {
        if {[dict exists $seen $other]} { continue }
        dict set seen $other 1
        set obox [$other getBBox]
        if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} { continue }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            eco_destroy_wire $net
          }
        }
      }
    }
  }
}
utl::info FLW 982 "eco: [dict size $touched] nets to route again, $own of them on changed cells"

global_route -end_incremental

write_db $::env(RESULTS_DIR)/6_0_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_0_eco.sdc
