# ----------------------------------------------------------------------
# reset_x_unreset_flop.sed
# Slice netlist with one map-check flop never reset
# ----------------------------------------------------------------------

# Bit 0 of the map check's step reloads its own value, so it keeps its
# power-up state and l2_req_ready follows it. Both pin orders occur: D
# before QN after synthesis, QN first after layout.
/map_step\[0\][^ ]* *(/ {
  :instance
  /;/! {
    N
    b instance
  }
  s/\.D([^)]*)\(.*\)\.QN(\([^)]*\))/.D(~\2)\1.QN(\2)/
  s/\.QN(\([^)]*\))\(.*\)\.D([^)]*)/.QN(\1)\2.D(~\1)/
}
