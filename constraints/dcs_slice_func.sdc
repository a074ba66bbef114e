# ----------------------------------------------------------------------
# dcs_slice_func.sdc
# Slice constraints, functional mode
# ----------------------------------------------------------------------

set ::sdc_mode func
source [file join [file dirname [info script]] dcs_slice.sdc]
