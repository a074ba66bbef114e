# ----------------------------------------------------------------------
# eco_route.tcl
# Detailed routing of a level's ECO
# ----------------------------------------------------------------------

# Reads 6_0_eco.odb from eco.tcl, whose touched nets have global routes
# and no wires, routes them in detail and fills the rows. Where the
# router stops on a pin without an access point (DRT-1231), that pin's
# net and the signal nets of the cells around it lose their wires and
# are routed again, up to ECO_ROUTE_TRIES times in all.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_0_eco.odb
read_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# With ECO_ROUTE_ALL set, every signal and clock net loses its wires
# and the router starts from the guides. On f4 the incremental route
# stopped twice on pins without access points (DRT-1231), each time in
# an unchanged flip-flop, and its second try grew to 31,524 violations.
if {[env_var_exists_and_non_empty ECO_ROUTE_ALL] && $::env(ECO_ROUTE_ALL)} {
  set freed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  utl::info FLW 978 "eco: $freed nets lose their wires"
}

# A net with neither wires nor guides is routed blind: one run whose new
# clock nets were made before the global router followed the changes
# reached 795,744 violations at 30% of the first pass.
set blind {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 &&
      [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0} {
    lappend blind [$net getName]
  }
}
if {[llength $blind] > 0} {
  utl::error FLW 988 "eco: [llength $blind] nets have neither wires nor guides, such as [lrange $blind 0 4]"
}

proc eco_free_pin {block pin_name} {
  set slash [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  set inst [$block findInst $inst_name]
  # a pin named ahead may give its instance as a glob pattern, since a
  # flattened name's dollar sign and brackets do not pass through make
  if {$inst eq "NULL"} {
    set found {}
    foreach other [$block getInsts] {
      if {[string match $inst_name [$other getName]]} { lappend found $other }
    }
    if {[llength $found] == 1} { set inst [lindex $found 0] }
  }
  if {$inst eq "NULL"} {
    utl::error FLW 986 "eco: no instance, or more than one, $inst_name for pin $pin_name"
  }
  set freed 0
  set box [$inst getBBox]
  set margin [expr {int(2 * [$block getDbUnitsPerMicron])}]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} { continue }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} { continue }
      if {$other ne $inst && [$net getSigType] ne "SIGNAL"} { continue }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr freed
      }
    }
  }
  return $freed
}

# Pins that an earlier try of the same ECO stopped on can be named in
# ECO_ROUTE_PINS, which saves the router's first pass.
if {[env_var_exists_and_non_empty ECO_ROUTE_PINS]} {
  global_route -start_incremental
  foreach pin_name [split [string trim $::env(ECO_ROUTE_PINS)]] {
    set freed [eco_free_pin $block $pin_name]
    utl::info FLW 989 "eco: $pin_name named ahead; $freed nets around it lose their wires"
  }
  global_route -end_incremental
}

set tries 0
while 1 {
  incr tries
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -verbose 1
  } message]
  if {!$failed} { break }
  # The error that the router returns holds only its code (s19:
  # "DRT-1231"), so the pins are read from the lines the router logged.
  # One try can stop on several pins (f4_eco: two).
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $message]
  set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
  if {[file exists $log_file]} {
    set stream [open $log_file r]
    set pins [concat $pins [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]]]
    close $stream
  }
  set pin_names [lsort -unique [lmap {line pin} $pins { set pin }]]
  if {$tries >= $::env(ECO_ROUTE_TRIES) || [llength $pin_names] == 0} {
    error $message
  }
  global_route -start_incremental
  foreach pin_name $pin_names {
    set freed [eco_free_pin $block $pin_name]
    utl::warn FLW 987 "eco: try $tries stopped at $pin_name; $freed nets around it lose their wires"
  }
  global_route -end_incremental
}

# The router ends without an error when its passes stop improving, so
# the violations it leaves are counted here (f7_eco: 525, 382 shorts).
set stream [open $::env(REPORTS_DIR)/6_eco_drc.rpt r]
set left [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream
if {$left > 0} {
  utl::error FLW 977 "eco: the router left $left violations, see $::env(REPORTS_DIR)/6_eco_drc.rpt"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
