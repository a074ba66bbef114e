# ----------------------------------------------------------------------
# ir_modes.tcl
# Static IR drop per rail in one test mode
# ----------------------------------------------------------------------

set level  $::env(IR_LEVEL)
set mode   $::env(IR_MODE)
set work   $::env(IR_WORK)
set result [file join $work ${level}_${mode}.txt]
file delete -force $result

# ----------------------------------------------------------------------
# Libraries and design
# ----------------------------------------------------------------------

# typical corner, as the drop is judged at 0.7 V
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach vt {RVT LVT SLVT} {
    read_liberty [lindex [glob $kit/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
  }
}
foreach macro {fakeram7_64x256 fakeram7_256x32 fakeregfile_64x64} {
  read_liberty $kit/$macro.lib
}
if {$level eq "dcs"} {
  read_liberty $::env(IR_SLICE_LIB)
}

read_db $::env(IR_DB)
read_spef $::env(IR_SPEF)
read_sdc $::env(IR_SDC)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

# ----------------------------------------------------------------------
# Grid resistance
# ----------------------------------------------------------------------

# Ohms a square and a cut. The kit's LEF leaves M8 and M9 at zero, and
# the placed database holds the flow's own values for them. All layers
# take the values of the sign-off drop check, so the figures compare.
set resistance {
  M1 1.268  M2 0.832  M3 0.654  M4 0.487  M5 0.463  M6 0.380  M7 0.401  M8 0.401  M9 0.401
  V1 17.2   V2 17.2   V3 17.2   V4 11.8   V5 11.8   V6 8.2    V7 8.2    V8 6.3
}
foreach {layer ohms} $resistance {
  [$tech findLayer $layer] setResistance $ohms
}

set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# ----------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------

# The slice is fed through its own M6 pins. The top has no supply pins,
# so each bump feed point becomes a pin box on the M9 strap under it, as
# wide as the strap.
if {$level eq "dcs"} {
  set points [dict create VDD {} VSS {}]
  set net_name ""
  set stream [open $::env(IR_BUMPS)]
  while {[gets $stream line] >= 0} {
    if {[regexp {sources\.(\w+)\s*=} $line -> net_name]} {
      continue
    }
    if {[regexp {\["(\w+)",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> layer x y]} {
      dict lappend points $net_name [list $layer $x $y]
    }
  }
  close $stream

  set scale [$tech getDbUnitsPerMicron]
  foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set width 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          set width [expr {min([$box getDX], [$box getDY])}]
          break
        }
      }
      if {$width > 0} {
        break
      }
    }
    if {$width == 0 || [llength [dict get $points $net_name]] == 0} {
      utl::error FLW 990 "no M9 strap or no bump for $net_name"
    }
    set port [odb::dbBTerm_create $net ${net_name}_bumps]
    $port setSigType [$net getSigType]
    $port setIoType INOUT
    set pin [odb::dbBPin_create $port]
    foreach point [dict get $points $net_name] {
      lassign $point layer x y
      set x [expr {round($x * $scale)}]
      set y [expr {round($y * $scale)}]
      set half [expr {$width / 2}]
      odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - $half}] [expr {$y - $half}] \
        [expr {$x + $half}] [expr {$y + $half}]
    }
    $pin setPlacementStatus FIRM
    utl::info FLW 991 "$net_name: [llength [dict get $points $net_name]] bump feed points on M9"
  }
}

# ----------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------

# Transitions a clock period. The functional peak takes every
# flip-flop and input port from the RTL workload run's rate phase
# (saif_activity.py), and the tool carries it through the gates. MBIST
# holds the ports still and runs only the engines. Shift and capture
# toggle half the flip-flops each cycle, as the scan shift simulation
# shows.
switch $mode {
  func {
    source $::env(IR_ACTIVITY)

    # The bench's rate phase leaves the codec idle, while the peak
    # workload keeps it busy. Its flip-flops and those of the link
    # stages take a new random beat every cycle, which is the most
    # they can carry.
    set codec {}
    foreach register [all_registers -cells] {
      if {[regexp {^u_(codec|link_\d+)/} [get_full_name $register]]} {
        lappend codec {*}[get_pins -of_objects $register -filter "direction == output"]
      }
    }
    if {[llength $codec] > 0} {
      utl::info FLW 995 "func: [llength $codec] codec and link register outputs at 0.5"
      set_power_activity -pins $codec -activity 0.5 -duty 0.5
    }
  }
  mbist {
    set_power_activity -input -activity 0 -duty 0
    set engine {}
    foreach register [all_registers -cells] {
      if {[string match u_mbist/* [get_full_name $register]]} {
        lappend engine {*}[get_pins -of_objects $register -filter "direction == output"]
      }
    }
    utl::info FLW 994 "mbist: [llength $engine] engine register outputs"
    set_power_activity -pins $engine -activity 0.25 -duty 0.5
  }
  shift - capture {
    set_power_activity -input -activity 0.5 -duty 0.5
    set_power_activity -pins [all_registers -output_pins] -activity 0.5 -duty 0.5
  }
  default {
    utl::error FLW 992 "unknown mode $mode"
  }
}

# ----------------------------------------------------------------------
# Glitch bound
# ----------------------------------------------------------------------

# The tool propagates transition density, which adds up along XOR trees
# (up to 50 transitions a cycle in the syndrome trees with the workload
# activity). A net without glitches changes at most once a cycle, so
# every gate output above that is held to it. Holding a pin only lowers
# what follows it, so one pass is enough.
set ceiling [expr {[lindex [get_property [get_ports clk] activity] 0] / 2.0}]
set held {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  lassign [get_property $pin activity] density duty origin
  if {$origin eq "propagated" && $density > $ceiling} {
    lappend held $pin
  }
}
utl::info FLW 996 "[llength $held] gate outputs held to one transition a cycle"
if {[llength $held] > 0} {
  set_power_activity -pins $held -activity 1.0 -duty 0.5
}

# ----------------------------------------------------------------------
# Macro power
# ----------------------------------------------------------------------

# The specification's estimates at the core clock, scaled by each
# mode's access duty. March C- touches a 64-word macro at 640 of its
# 2,560 cycles and the map at every one. Shift and capture may access
# a macro every 100 MHz cycle.
set macro_watts {fakeram7_64x256 4.0e-3 fakeregfile_64x64 1.5e-3 fakeram7_256x32 1.0e-3}
set core_mhz    [expr {1.0e6 / 943.0}]
switch $mode {
  func          { set duty {fakeram7_64x256 1.0 fakeregfile_64x64 1.0 fakeram7_256x32 1.0} }
  mbist         { set duty {fakeram7_64x256 0.25 fakeregfile_64x64 0.25 fakeram7_256x32 1.0} }
  shift - capture {
    set share [expr {100.0 / $core_mhz}]
    set duty  [list fakeram7_64x256 $share fakeregfile_64x64 $share fakeram7_256x32 $share]
  }
}

# A slice in the top draws what the slice level found for this mode.
if {$level eq "dcs"} {
  set stream [open [file join $work dcs_slice_${mode}.txt]]
  set slice_watts ""
  while {[gets $stream line] >= 0} {
    if {[lindex $line 0] eq "power"} {
      set slice_watts [lindex $line 1]
    }
  }
  close $stream
  if {$slice_watts eq ""} {
    utl::error FLW 993 "no slice power for $mode"
  }
}

set scene       [sta::cmd_scene]
set macro_total 0.0
set logic_total 0.0
set slice_total 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $macro_watts $master]} {
    set watts [expr {[dict get $macro_watts $master] * [dict get $duty $master]}]
    psm::set_inst_power $inst $scene $watts
    set macro_total [expr {$macro_total + $watts}]
  } elseif {$master eq "dcs_slice"} {
    psm::set_inst_power $inst $scene $slice_watts
    set slice_total [expr {$slice_total + $slice_watts}]
  }
}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[dict exists $macro_watts $cell] || $cell eq "dcs_slice"} {
    continue
  }
  set logic_total [expr {$logic_total + [lindex [sta::instance_power $inst $scene] 3]}]
}
set total [expr {$macro_total + $logic_total + $slice_total}]
puts [format "IR-MODES %s %s power: logic %.2f mW, macros %.2f mW, slices %.2f mW, total %.2f mW" \
        $level $mode [expr {$logic_total * 1e3}] [expr {$macro_total * 1e3}] [expr {$slice_total * 1e3}] \
        [expr {$total * 1e3}]]
report_power

# ----------------------------------------------------------------------
# Drop
# ----------------------------------------------------------------------

set stream [open $result.new w]
puts $stream "power $total"
foreach net_name {VDD VSS} {
  set voltages [file join $work ${level}_${mode}_${net_name}.csv]
  analyze_power_grid -net $net_name -voltage_file $voltages

  # worst node among the instance pins
  set worst [expr {$net_name eq "VDD" ? $supply : 0.0}]
  set file [open $voltages]
  gets $file
  while {[gets $file line] >= 0} {
    set volts [lindex [split $line ,] end]
    set worst [expr {$net_name eq "VDD" ? min($worst, $volts) : max($worst, $volts)}]
  }
  close $file
  set drop    [expr {$net_name eq "VDD" ? $supply - $worst : $worst}]
  set percent [expr {100.0 * $drop / $supply}]
  puts $stream [format "drop %s %.3f %.4f" $net_name [expr {$drop * 1e3}] $percent]
  puts [format "IR-MODES %s %s %s drop %.2f mV, %.3f %% at the mode's power, %.3f %% at 1.25 times" \
          $level $mode $net_name [expr {$drop * 1e3}] $percent [expr {1.25 * $percent}]]
}
close $stream
file rename -force $result.new $result
