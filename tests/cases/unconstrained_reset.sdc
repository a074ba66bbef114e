# ----------------------------------------------------------------------
# unconstrained_reset.sdc
# Functional constraints without the rst_n bound
# ----------------------------------------------------------------------

# The integration gate must fail on this file: without its max_delay
# the reset synchronizer's first stage is an unconstrained endpoint.
source [file join [file dirname [info script]] .. .. constraints dcs_slice_func.sdc]
unset_path_exceptions -from [get_ports rst_n]
