# ----------------------------------------------------------------------
# scan.tcl
# Top scan flop swap and clock gate test enables
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common dft.tcl]

# Only the clk domain is swapped. The TAP runs on tap_tck and keeps its
# plain flops, and the reset synchronizers keep their asynchronous ones.
set swapped [swap_scan_flops scan_en clk]
lassign [connect_clock_gate_tests scan_en] gates connected
utl::info FLW 912 "scan: $swapped flops swapped, $gates clock gates, $connected test enables connected"
