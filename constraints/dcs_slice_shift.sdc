# ----------------------------------------------------------------------
# dcs_slice_shift.sdc
# Slice constraints, scan shift mode
# ----------------------------------------------------------------------

set ::sdc_mode shift
source [file join [file dirname [info script]] dcs_slice.sdc]
