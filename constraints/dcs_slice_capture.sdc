# ----------------------------------------------------------------------
# dcs_slice_capture.sdc
# Slice constraints, scan capture mode
# ----------------------------------------------------------------------

set ::sdc_mode capture
source constraints/dcs_slice.sdc
