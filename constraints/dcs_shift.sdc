# ----------------------------------------------------------------------
# dcs_shift.sdc
# Block constraints, scan shift mode
# ----------------------------------------------------------------------

set ::sdc_mode shift
source constraints/dcs.sdc
