# ----------------------------------------------------------------------
# dcs_slice_func.sdc
# Slice constraints, functional mode
# ----------------------------------------------------------------------

set ::sdc_mode func
source constraints/dcs_slice.sdc
