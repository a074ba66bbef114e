# ----------------------------------------------------------------------
# stitch.tcl
# Slice scan chains in placement order
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common dft.tcl]

set block [ord::get_db_block]
set chain_count 8

set scan_outs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend scan_outs "scan_out\[$chain\]"
}
if {[chains_stitched $scan_outs]} {
  utl::info FLW 943 "scan: chains already stitched"
  return
}

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

# The scan pins stand together on the south edge. Each chain takes a
# column of the slice, in the order of its pins from west to east, and
# runs north through one half of it and back through the other.
set pin_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set centre [pin_centre [$block findBTerm "scan_in\[$chain\]"]]
  lappend pin_order [list $chain [lindex $centre 0]]
}
set flops [scan_flops clk]
set columns [split_by $flops 1 [even_sizes [llength $flops] $chain_count]]

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

set records {}
foreach entry [lsort -integer -index 1 $pin_order] column $columns {
  set chain [lindex $entry 0]
  set scan_in  "scan_in\[$chain\]"
  set scan_out "scan_out\[$chain\]"
  set order [order_loop $column [pin_centre [$block findBTerm $scan_in]] \
               [pin_centre [$block findBTerm $scan_out]]]
  set insts [lmap item [keep_off_ends $order *sync/first*] {lindex $item 0}]

  set last [thread_chain [chain_head $scan_in] $insts]
  drive_port $last $scan_out

  lappend records [dict create index $chain scan_in $scan_in scan_out $scan_out \
    length [llength $insts] inversion [expr {[llength $insts] % 2}] \
    entries [lmap inst $insts {list flop [$inst getName]}]]
}

set records [lsort -integer -index 1 $records]
write_chain_file [file join $::env(RESULTS_DIR) scan_chains.txt] [$block getName] $records

set lengths [lmap record $records {dict get $record length}]
utl::info FLW 946 "scan: [llength $flops] flops in $chain_count chains of\
  [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths]"
