# ----------------------------------------------------------------------
# dcs_capture.sdc
# Block constraints, scan capture mode
# ----------------------------------------------------------------------

set ::sdc_mode capture
source constraints/dcs.sdc
