# ----------------------------------------------------------------------
# views.tcl
# Slice abstract LEF or one corner's timing view
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/util.tcl

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

if {![env_var_exists_and_non_empty VIEWS_CORNER]} {
  read_db $::env(VIEWS_DB)
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  exit
}

# ----------------------------------------------------------------------
# Timing view
# ----------------------------------------------------------------------

# CORNERS holds this corner alone. With several loaded, every view gets
# the slow corner's clock-to-output, which hides hold misses at the top.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEWS_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built [expr {[env_var_exists_and_non_empty VIEWS_SPEF] || [env_var_exists_and_non_empty VIEWS_TREE]}]

# The model counts an input's driving cell into every arc from it (about
# 25 ps on the clock pin), so the constraints are read without one.
set source_file [open $::env(VIEWS_SDC) r]
set constraints [read $source_file]
close $source_file
set sdc [file join $::env(OBJECTS_DIR) dcs_slice_views.sdc]
set sdc_file [open $sdc w]
foreach line [split $constraints "\n"] {
  if {![regexp {^\s*set_driving_cell\s} $line]} {
    puts $sdc_file $line
  }
}
close $sdc_file
read_sdc $sdc

# A view has one set of arcs for every mode, and the top holds scan_mode
# at 0 in func and mbist. With it free, rst_n carried the scan-mode
# bypass of the reset synchronizer to every reset flop as a setup arc of
# 408 ps (s18 views), and the top's func run then judged rst_n against
# it (t10: -184.5 ps). The views are written with scan_mode at 0. The
# bypass is timed in the slice's own shift and capture runs at 10 ns,
# and the top's scan modes lose only its arcs from rst_n, whose own
# path to the slice pins takes under 1 ns of those 10.
set_case_analysis 0 [get_ports scan_mode]

# A routed slice gives its extracted parasitics, and one with a clock
# tree its latency. Views without either rest on placement parasitics
# or an ideal clock, and serve as estimates only.
if {[env_var_exists_and_non_empty VIEWS_SPEF]} {
  read_spef $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
} else {
  set_clock_latency -source 0 [all_clocks]
}

set corner $::env(VIEWS_CORNER)
write_timing_model -library_name dcs_slice_$corner -cell_name dcs_slice \
  [file join $::env(RESULTS_DIR) dcs_slice_$corner.lib]
