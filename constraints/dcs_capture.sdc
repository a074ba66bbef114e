# ----------------------------------------------------------------------
# dcs_capture.sdc
# Block constraints, scan capture mode
# ----------------------------------------------------------------------

set ::sdc_mode capture

# Found beside this file, so that it reads from any working directory
source [file join [file dirname [info script]] dcs.sdc]
