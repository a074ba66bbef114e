# ----------------------------------------------------------------------
# dcs_mbist.sdc
# Block constraints, MBIST mode at speed
# ----------------------------------------------------------------------

set ::sdc_mode mbist

# Found beside this file, so that it reads from any working directory
source [file join [file dirname [info script]] dcs.sdc]
