# ----------------------------------------------------------------------
# clock_pre.tcl
# Steps ahead of the clock tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common clock.tcl]

detach_macro_clocks clk fake*

# gates of wide registers near their leaves
split_clock_gates ICG* 60 64
