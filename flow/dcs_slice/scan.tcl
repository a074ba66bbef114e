# ----------------------------------------------------------------------
# scan.tcl
# Scan flop swap and clock gate test enables
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common dft.tcl]

# The reset synchronizer keeps its asynchronous flops, which have no
# scan twin and stay outside the chains.
set swapped [swap_scan_flops scan_en clk]
lassign [connect_clock_gate_tests scan_en] gates connected
utl::info FLW 911 "scan: $swapped flops swapped, $gates clock gates, $connected test enables connected"
