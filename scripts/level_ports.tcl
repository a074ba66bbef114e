# ----------------------------------------------------------------------
# level_ports.tcl
# Port paths of one level, mode and corner
# ----------------------------------------------------------------------

set design $::env(PORT_DESIGN)
set corner $::env(PORT_CORNER)
set sdc    $::env(PORT_SDC)

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

if {$corner ni {SS TT FF}} {
  error "PORT_CORNER is SS, TT or FF, not $corner"
}
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# The sequential libraries come from scripts/gate_liberty.tcl, with
# unconditional clock-gate arcs. Timing groups on output pins of a few
# SLVT cells are ignored.
suppress_msg 1212
foreach flavour {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    set folder [expr {$group eq "SEQ" ? $::env(PORT_SEQ_DIR) : $lib_dir}]
    read_liberty [glob $folder/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${stamp}.lib*]
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
foreach view $::env(PORT_VIEWS) {
  read_liberty $view
}

# ----------------------------------------------------------------------
# Netlist, parasitics and constraints
# ----------------------------------------------------------------------

read_verilog $::env(PORT_NETLIST)
link_design $design
if {![file exists $::env(PORT_SPEF)]} {
  error "$::env(PORT_SPEF): no such SPEF"
}
read_spef $::env(PORT_SPEF)
with_output_to_variable annotation { report_parasitic_annotation }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  error "no count of unannotated drivers in the annotation report"
}

# Port delays count from the mean clock arrival, as in sign-off.
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Port paths
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] port_paths.tcl]
set views [expr {[llength $::env(PORT_VIEWS)] ? [join $::env(PORT_VIEWS) ", "] : "none"}]
write_port_paths $::env(PORT_OUT) \
  "$design $::env(PORT_MODE) $corner, $sdc on $::env(PORT_NETLIST) and $::env(PORT_SPEF), block views $views, sequential libraries from $::env(PORT_SEQ_DIR), $unannotated unannotated drivers"
puts "PORT-PATHS $::env(PORT_OUT)"
