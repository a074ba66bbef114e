# ----------------------------------------------------------------------
# scan_broken_chain.sed
# Stitched top netlist with chain 0 cut
# ----------------------------------------------------------------------

# The scan input of one top flop on chain 0 is tied low, so nothing
# shifted in ahead of it reaches scan_out[0].
/u_config\/clear_wait\[3\][^ ]* *(/ {
  :instance
  /;/! {
    N
    b instance
  }
  s/\.SI([^)]*)/.SI(1'b0)/
}
