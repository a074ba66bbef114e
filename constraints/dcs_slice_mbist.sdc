# ----------------------------------------------------------------------
# dcs_slice_mbist.sdc
# Slice constraints, MBIST mode at speed
# ----------------------------------------------------------------------

set ::sdc_mode mbist
source [file join [file dirname [info script]] dcs_slice.sdc]
