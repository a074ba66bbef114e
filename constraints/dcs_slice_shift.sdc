# ----------------------------------------------------------------------
# dcs_slice_shift.sdc
# Slice constraints, scan shift mode
# ----------------------------------------------------------------------

set ::sdc_mode shift
source constraints/dcs_slice.sdc
