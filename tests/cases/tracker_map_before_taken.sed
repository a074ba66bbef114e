# ----------------------------------------------------------------------
# tracker_map_before_taken.sed
# Fallback engine writing its map words too early
# ----------------------------------------------------------------------

# Applied to a copy of rtl/dcs_tracker.sv. The engine then writes the
# final tag and key words as soon as its last fallback write enters the
# command queue. A reset while the controller holds that write leaves
# the new key over the old HBM data, and +test=cut_fallback must fail.

s/^\( *\)end else if (~engine_write_unsent) begin$/\1end else begin/
