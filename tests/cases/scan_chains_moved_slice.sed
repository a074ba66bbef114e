# ----------------------------------------------------------------------
# scan_chains_moved_slice.sed
# Top chain description with chain 5's slice segment moved
# ----------------------------------------------------------------------

# The last flop ahead of chain 5's first lockup latch moves behind the
# second one, so the slice segment is described one flop early while
# the ports, length and inversion stay right.
$!N
/^flop[^\n]*\nlockup     scan_lockup_in_5$/ {
  N
  N
  s/^\(flop[^\n]*\)\n\(.*\)$/\2\n\1/
}
P
D
