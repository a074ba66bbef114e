# ----------------------------------------------------------------------
# dcs_slice_capture.sdc
# Slice constraints, scan capture mode
# ----------------------------------------------------------------------

set ::sdc_mode capture
source [file join [file dirname [info script]] dcs_slice.sdc]
