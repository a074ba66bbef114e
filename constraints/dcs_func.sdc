# ----------------------------------------------------------------------
# dcs_func.sdc
# Block constraints, functional mode
# ----------------------------------------------------------------------

set ::sdc_mode func

# Found beside this file, so that it reads from any working directory
source [file join [file dirname [info script]] dcs.sdc]
