# ----------------------------------------------------------------------
# tracker_no_invalidate.sed
# Tracker whose fallback miss keeps the old key valid
# ----------------------------------------------------------------------

# Applied to a copy of rtl/dcs_tracker.sv. A fallback WRITE or FILL miss
# then writes its new data while the key still shows the old line valid,
# so a reset between its first HBM write and its key write leaves the old
# tag over the new data. The bench run +test=cut_fallback must fail.

s/engine_invalidate  <= engine_line_valid & ~engine_map_hit;/engine_invalidate  <= 1'b0;/
