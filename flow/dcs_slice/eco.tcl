# ----------------------------------------------------------------------
# eco.tcl
# Slew and setup repair on the routed slice
# ----------------------------------------------------------------------

# The first sign-off run of the routed slice (s18) found 49 to 63 pins
# over the 320 ps slew limit, most of them behind the return buffer's
# macro outputs, and 153 endpoints short of setup by up to 28 ps. This
# stage repairs them on the routed database with its extracted
# parasitics, reroutes the nets it touched and writes 6_1_fill.odb of
# a new variant, from which the flow's final stage takes over.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_DB)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
source $::env(LAYER_PARASITICS_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_SPEF)
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -violators

set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Only new and resized cells move in legalization.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::info FLW 981 "eco: [llength $changed] cells new or resized"

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $touched [$net getName]]} {
      dict set touched [$net getName] 1
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
}
utl::info FLW 982 "eco: [dict size $touched] nets rerouted"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
