# ----------------------------------------------------------------------
# dcs_shift.sdc
# Block constraints, scan shift mode
# ----------------------------------------------------------------------

set ::sdc_mode shift

# Found beside this file, so that it reads from any working directory
source [file join [file dirname [info script]] dcs.sdc]
