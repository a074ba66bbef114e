# ----------------------------------------------------------------------
# trunk_moved_slice.tcl
# Trunk balance on the routed taps and one moved
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow dcs trunk.tcl]

# clock pin x of u_slice_0 to u_slice_7 on f7_eco, in database units
set taps {101004 301452 501900 702348 902796 1103244 1303692 1504140}
set step 200000
set root [expr {([lindex $taps 0] + [lindex $taps end]) / 2.0}]
set fault [trunk_fault [trunk_paths $root $taps $step] 54]
if {$fault ne ""} {
  puts "FAIL routed taps: $fault"
  exit 1
}
puts "routed taps balanced"

# u_slice_7 50 um east (DR-44)
lset taps 7 [expr {[lindex $taps 7] + 50000}]
set root [expr {([lindex $taps 0] + [lindex $taps end]) / 2.0}]
set fault [trunk_fault [trunk_paths $root $taps $step] 54]
if {$fault eq ""} {
  puts "FAIL moved slice passed"
  exit 1
}
puts "moved slice found: $fault"
