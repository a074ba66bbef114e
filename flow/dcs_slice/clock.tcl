# ----------------------------------------------------------------------
# clock.tcl
# Steps after the clock tree
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common dft.tcl]

attach_macro_clocks clk

# chains along the clock nets
set block [ord::get_db_block]
set records {}
set nets 0
for {set chain 0} {$chain < 8} {incr chain} {
  lassign [reorder_chain_by_clock "scan_in\[$chain\]"] length groups order
  incr nets $groups
  lappend records [dict create index $chain scan_in "scan_in\[$chain\]" scan_out "scan_out\[$chain\]" \
    length $length inversion [expr {$length % 2}] entries [lmap inst $order {list flop [$inst getName]}]]
}
write_chain_file [file join $::env(RESULTS_DIR) scan_chains.txt] [$block getName] $records
utl::info FLW 964 "scan: chains reordered over $nets clock net runs"

# Port budgets count from the mean clock arrival, which is known only
# once the tree is built, so the constraints are read again before the
# timing repair that the tree step leaves to this script.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
