# ----------------------------------------------------------------------
# report.tcl
# Stage summary after synthesis and placement
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common report.tcl]

if {[llength [[ord::get_db_block] getRows]] == 0} {
  report_stage 1_synth
} else {
  estimate_parasitics -placement
  report_stage 3_place
}
