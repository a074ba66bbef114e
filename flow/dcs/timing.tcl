# ----------------------------------------------------------------------
# timing.tcl
# Placed top timing in one sign-off mode
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common report.tcl]
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(TIMING_DB)
read_sdc $::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)

estimate_parasitics -placement
report_stage $::env(TIMING_STAGE)
