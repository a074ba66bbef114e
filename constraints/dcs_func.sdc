# ----------------------------------------------------------------------
# dcs_func.sdc
# Block constraints, functional mode
# ----------------------------------------------------------------------

set ::sdc_mode func
source constraints/dcs.sdc
