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
  if {$inst eq "NULL"} {
    utl::error FLW 986 "eco: no instance $inst_name for pin $pin_name"
  }
  set freed 0
  set box [$inst getBBox]
  set margin [expr {int(2 * [$block getDbUnitsPerMicron])}]
  set area [odb::Rect_create [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                             [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  foreach other [$block getInsts] {
    set obox [$other getBBox]
    if {[$obox xMax] < [$area xMin] || [$obox xMin] > [$area xMax] ||
        [$obox yMax] < [$area yMin] || [$obox yMin] > [$area yMax]} { continue }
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

set tries 0
while 1 {
  incr tries
  set failed [catch {
    detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
      -output_maze $::env(RESULTS_DIR)/6_eco_maze.log -verbose 1
  } message]
  if {!$failed} { break }
  # The error that the router returns holds only its code (s19:
  # "DRT-1231"), so the pin is read from the line the router logged.
  set pin_name ""
  if {![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    set log_file [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]
    if {[file exists $log_file]} {
      set stream [open $log_file r]
      foreach line [split [read $stream] "\n"] {
        regexp {Pin (\S+) does not have access point} $line -> pin_name
      }
      close $stream
    }
  }
  if {$tries >= $::env(ECO_ROUTE_TRIES) || $pin_name eq ""} {
    error $message
  }
  global_route -start_incremental
  set freed [eco_free_pin $block $pin_name]
  utl::warn FLW 987 "eco: try $tries stopped at $pin_name; $freed nets around it lose their wires"
  global_route -end_incremental
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
