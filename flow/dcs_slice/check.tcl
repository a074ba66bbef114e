# ----------------------------------------------------------------------
# check.tcl
# Integration gate on the placed slice, one mode a run
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common util.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)

set failures {}

proc fail {what} {
  global failures
  lappend failures $what
  utl::warn FLW 930 $what
}

# Warnings from one command, printed as they come
proc warnings_of {script} {
  utl::teeStringBegin
  uplevel 1 $script
  set output [utl::teeStringEnd]
  return [lsearch -all -inline -regexp [split $output "\n"] {^(\[WARNING|Warning:)}]
}

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

set sdc $::env(CHECK_SDC)
foreach line [warnings_of {read_sdc $sdc}] {
  fail "$sdc: $line"
}

# OpenSTA passes no clock edge through an ICG whose SE is held at 1, so
# with scan_en at 1 the registers behind the gates look unclocked. Their
# endpoints are then judged with scan_en released, which times every
# path of that mode and more.
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*" *] {
  if {[sta::pin_sim_logic_value [get_pins [get_full_name $gate]/SE]] eq "1"} {
    unset_case_analysis [get_ports scan_en]
    break
  }
}

# Ports bounded by set_max_delay alone, such as rst_n, are constrained,
# so the missing input delay check is left out. The tool still lists an
# endpoint that only such a port reaches (the first stage of the reset
# synchronizer), so an endpoint whose paths end in a max_delay check is
# taken as constrained.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set output [utl::teeStringEnd]
set endpoints 0
foreach line [split $output "\n"] {
  if {[regexp {unconstrained endpoint} $line]} {
    set endpoints 1
    continue
  }
  if {[regexp {^(\[WARNING|Warning:)} $line]} {
    set endpoints 0
    fail "$sdc: $line"
    continue
  }
  if {$endpoints && [regexp {^\s+(\S+)$} $line -> pin]} {
    utl::teeStringBegin
    report_checks -to [get_pins $pin] -path_delay max -format end
    if {![regexp {max_delay/setup} [utl::teeStringEnd]]} {
      fail "$sdc: unconstrained endpoint $pin"
    }
  }
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax] &&
        [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

foreach line [warnings_of {global_connect}] {
  fail $line
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
# Cells are not yet on their rows after global placement, so the grid
# is checked as a floorplan: straps, vias and macro pins.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} result]} {
    fail "check_power_grid -net $net failed: $result"
  }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $failures] > 0} {
  puts "check: [llength $failures] failures in $sdc"
  exit 1
}
puts "check: $sdc clean, [llength $macros] macros, supplies connected"
