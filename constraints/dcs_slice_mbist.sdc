# ----------------------------------------------------------------------
# dcs_slice_mbist.sdc
# Slice constraints, MBIST mode at speed
# ----------------------------------------------------------------------

set ::sdc_mode mbist
source constraints/dcs_slice.sdc
