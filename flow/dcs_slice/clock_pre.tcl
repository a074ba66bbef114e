# ----------------------------------------------------------------------
# clock_pre.tcl
# Steps ahead of the clock tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common clock.tcl]

detach_macro_clocks clk fake*

# gates of wide registers near their leaves
split_clock_gates ICG* 60 64

# An ICGx1 that drives its register's flops directly, with 11 to 16
# flops spread over up to 57 um (the tracker's entries), gave 131
# register clock pins over the 60 ps clock slew limit at TT in the s18
# sign-off run, since the wire sets the slew. Such a gate is cloned for
# each group of its flops within 30 um, so that every flop still has one
# gate ahead of it and the stage count stays the same.
split_clock_gates ICG* 30 8 64 near
