# ----------------------------------------------------------------------
# tracker_done_before_taken.sed
# Tracker whose DONE ignores writes not yet taken
# ----------------------------------------------------------------------

# Applied to a copy of rtl/dcs_tracker.sv. DONE then follows the writes
# into the command queue, so it can reach L2 while the controller still
# holds one of the request's writes. The DONE check of every bench run
# must fail.

s/ & (entry_owed\[e\] == 2'd0) & ~write_unsent\[e\];/ \& (entry_owed[e] == 2'd0);/
