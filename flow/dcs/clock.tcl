# ----------------------------------------------------------------------
# clock.tcl
# Tree report and repair after the clock tree
# ----------------------------------------------------------------------

# ORFS sources its hooks inside a procedure. Run at global level instead,
# so that the procedures below see the settings.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] .. common clock.tcl]

split_clock_leaves clk $::env(CLOCK_LEAF_SPAN_UM)

# Port budgets count from the mean clock arrival, which is known only
# once the tree is built, so the constraints are read again before the
# timing repair that the tree step leaves to this script.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Tree report
# ----------------------------------------------------------------------

# Balance comes from the trunk and the delay lines, so nothing is added
# here. The mean arrival of each local tree and of each slice's clock
# pin is logged at SS, to compare with the slice view's latency.
set trees {}
dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
  if {![dict exists $corners slow]} {
    continue
  }
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [[lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0] getInst]
  set tree other
  while {![regexp {^clk_(link_[0-7]|lockup_[0-7]|cluster)$} [$driver getName] -> tree]} {
    set input [[[$driver findITerm A] getNet] getFirstOutput]
    if {$input eq "NULL"} {
      set tree other
      break
    }
    set driver [$input getInst]
  }
  dict lappend trees $tree [expr {[dict get $corners slow] * 1e12}]
}
dict for {tree times} $trees {
  utl::info FLW 968 [format "clock: %s mean %.1f ps over %d registers, spread %.1f ps" $tree \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times] \
    [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "dcs_slice"} {
    set vertex [lindex [[sta::find_pin [$inst getName]/clk] vertices] 0]
    set arrival_ps [expr {[dict get [::clock_arrival::at_vertex $vertex rise] clk slow] * 1e12}]
    utl::info FLW 969 [format "clock: %s pin at %.1f ps" [$inst getName] $arrival_ps]
  }
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# The hold repair leaves the slices' hbm_cmd_ready and l2_rsp_ready
# pins to the window plan of the routed top (targets.mk, window-top):
# on the r3 slice views it stayed at -28.5 ps at hbm_cmd_ready, and
# with those pins left out at -7.9 ps at l2_rsp_ready, while it spent
# buffers elsewhere, and each time stopped at its buffer limit after
# about 10,300 (RSZ-0060). Their windows are shorter than a hold
# buffer's delay in the flow's reading.
set window_pins [get_pins -quiet {u_slice_*/hbm_cmd_ready u_slice_*/l2_rsp_ready}]
set_false_path -hold -to $window_pins
# With those pins left out, the repair met hold but for one scan input
# of a link stage (-3.6 ps) after about 9,840 buffers, and spent the
# rest of its limit there. Its limit ends the repair, not the stage:
# the ECO on the routed top repairs hold on sign-off's extraction.
if {[catch {repair_timing_helper} message]} {
  if {![string match *RSZ-0060* $message]} {
    error $message
  }
  utl::warn FLW 970 "clock: the repair stopped at its buffer limit (RSZ-0060)"
}
unset_path_exceptions -hold -to $window_pins
detailed_placement
