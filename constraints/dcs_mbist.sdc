# ----------------------------------------------------------------------
# dcs_mbist.sdc
# Block constraints, MBIST mode at speed
# ----------------------------------------------------------------------

set ::sdc_mode mbist
source constraints/dcs.sdc
