# ----------------------------------------------------------------------
# dft.tcl
# Scan flop swap and clock gate test enables
# ----------------------------------------------------------------------

# True when net is the port's own net or is reached from it through
# buffers only
proc net_from_port {net port} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach term [$net getBTerms] {
      if {[$term getName] eq $port} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Replaces every plain flop with the scan flop of the same drive and
# threshold voltage. ASAP7 scan flops have QN only, like the plain ones
# that synthesis maps to, so D, CLK and QN carry over. SE goes to the
# scan enable, and until the chains are stitched each SI takes the
# flop's own QN, so the flop holds its state while shifting.
proc swap_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(\w+)$} $master -> edge drive vt]} {
      continue
    }
    set scan_master [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_${vt}"]
    if {$scan_master eq "NULL"} {
      utl::error FLW 910 "no scan twin for $master"
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable
    [$scan findITerm SI] connect [dict get $nets QN]
    $scan setOrient $orient
    $scan setLocation {*}$location
    incr swapped
  }
  return $swapped
}

# Clock gates take the scan enable on their test enable. Returns the
# number of gates that had to be connected.
proc connect_clock_gate_tests {enable_port} {
  set block [ord::get_db_block]
  set enable [[$block findBTerm $enable_port] getNet]
  set gates 0
  set connected 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    incr gates
    set test [$inst findITerm SE]
    set net [$test getNet]
    if {$net ne "NULL" && [net_from_port $net $enable_port]} {
      continue
    }
    if {$net ne "NULL"} {
      $test disconnect
    }
    $test connect $enable
    incr connected
  }
  return [list $gates $connected]
}
