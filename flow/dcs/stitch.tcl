# ----------------------------------------------------------------------
# stitch.tcl
# Top scan segments and lockup latches
# ----------------------------------------------------------------------

# ORFS sources its hooks inside a procedure. Run at global level instead,
# so that the procedures of setup.tcl see its settings.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] .. common dft.tcl]
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set chain_count 64
set slice_chains 8

set scan_outs {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend scan_outs "scan_out\[$chain\]"
}
if {[chains_stitched $scan_outs]} {
  utl::info FLW 943 "scan: chains already stitched"
  return
}

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# Slice s is the one whose scan_in pins the ports scan_in[8s] onwards
# reach, and it takes chains 8s to 8s+7.
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "dcs_slice"} {
    continue
  }
  set port [port_behind [[$inst findITerm "scan_in\[0\]"] getNet]]
  if {![regexp {^scan_in\[([0-9]+)\]$} $port -> first] || $first % $slice_chains} {
    utl::error FLW 944 "[$inst getName] scan_in\[0\] does not come from a scan_in port"
  }
  dict set slices [expr {$first / $slice_chains}] $inst
}

# The slice's chain file gives its chain lengths. Without it every
# slice chain counts as equal, and the top file leaves the lengths out.
if {[info exists ::env(SCAN_SLICE_CHAINS)]} {
  set slice_file $::env(SCAN_SLICE_CHAINS)
} else {
  set slice_file [file join [file dirname $::env(DCS_SLICE_LEF)] scan_chains.txt]
}
set slice_records {}
if {[file exists $slice_file]} {
  set slice_records [read_chain_file $slice_file]
} else {
  utl::warn FLW 945 "no slice chain file $slice_file, slice chains taken as equal"
}
for {set index 0} {$index < $slice_chains} {incr index} {
  if {[dict exists $slice_records $index]} {
    set slice_length($index)    [dict get $slice_records $index length]
    set slice_inversion($index) [dict get $slice_records $index inversion]
  } else {
    set slice_length($index)    0
    set slice_inversion($index) 0
  }
}

# ----------------------------------------------------------------------
# Segment sizes
# ----------------------------------------------------------------------

# Top segments differ by one flop at most, and the longer ones join the
# shorter slice chains.
set flops [scan_flops clk]
set by_slice_length {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend by_slice_length [list $chain $slice_length([expr {$chain % $slice_chains}])]
}
foreach entry [lsort -integer -index 1 $by_slice_length] size [even_sizes [llength $flops] $chain_count] {
  set segment([lindex $entry 0]) $size
}

# Flops in the link band beside a slice go ahead of that slice's chains,
# the others to the cluster at the west end, after every slice. Each
# long wire along the strip then ends on a scan input (SI or a slice's
# scan_in), which the functional modes cut, and every other scan hop is
# short.
set link_bottom [expr {round(($strip_top - $link_band) * $units)}]
set reach [expr {round($channel / 2 * $units)}]
set cluster {}
foreach flop $flops {
  lassign $flop inst x y
  set owner ""
  dict for {index slice} $slices {
    set box [$slice getBBox]
    if {$y >= $link_bottom && $y < [$box yMin] && $x >= [$box xMin] - $reach && $x < [$box xMax] + $reach} {
      set owner $index
      break
    }
  }
  if {$owner eq ""} {
    lappend cluster $flop
  } else {
    lappend link($owner) $flop
  }
}

# ----------------------------------------------------------------------
# Link segments
# ----------------------------------------------------------------------

# Each slice's link flops form eight lanes along the band, taken from
# the west eastwards, towards the slice pins. The larger lanes go to the
# longer segments, and the cluster fills up the rest.
dict for {index slice} $slices {
  set members [expr {[info exists link($index)] ? $link($index) : {}}]
  set room 0
  for {set lane 0} {$lane < $slice_chains} {incr lane} {
    incr room $segment([expr {$index * $slice_chains + $lane}])
  }
  set members [lsort -integer -index 1 $members]
  set extra [expr {[llength $members] - $room}]
  if {$extra > 0} {
    lappend cluster {*}[lrange $members 0 [expr {$extra - 1}]]
    set members [lrange $members $extra end]
  }

  set by_segment {}
  for {set lane 0} {$lane < $slice_chains} {incr lane} {
    lappend by_segment [list $lane $segment([expr {$index * $slice_chains + $lane}])]
  }
  foreach entry [lsort -integer -decreasing -index 1 $by_segment] size [even_sizes [llength $members] $slice_chains] {
    set lane_size([lindex $entry 0]) $size
  }
  set sizes [lmap lane [lsort -integer [array names lane_size]] {set lane_size($lane)}]
  set lane 0
  foreach part [split_by $members 2 $sizes] {
    set chain [expr {$index * $slice_chains + $lane}]
    set before($chain) [keep_off_ends [serpentine $part x 1 1] *sync/first*]
    set share($chain) [expr {$segment($chain) - [llength $part]}]
    incr lane
  }
}

# ----------------------------------------------------------------------
# Cluster shares
# ----------------------------------------------------------------------

# The cluster is cut into lanes in the order of the scan_out ports up
# the west edge, each lane running west from its slice to its port.
set port_order {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend port_order [list $chain [lindex [pin_centre [$block findBTerm "scan_out\[$chain\]"]] 1]]
}
set port_order [lmap entry [lsort -integer -index 1 $port_order] {lindex $entry 0}]
set parts [split_by $cluster 2 [lmap chain $port_order {set share($chain)}]]
foreach chain $port_order part $parts {
  set after($chain) [keep_off_ends [serpentine $part x -1 1] *sync/first*]
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

# A latch open while clk is low stands at each slice pin, so that a bit
# crossing between the top's clock branch and the slice's holds for half
# a cycle.
set records {}
set top_lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set index [expr {$chain % $slice_chains}]
  set slice [dict get $slices [expr {$chain / $slice_chains}]]
  set clock [[$slice findITerm clk] getNet]
  set slice_in  [$slice findITerm "scan_in\[$index\]"]
  set slice_out [$slice findITerm "scan_out\[$index\]"]
  set entry_latch [place_lockup scan_lockup_in_$chain $clock $slice_in]
  set exit_latch  [place_lockup scan_lockup_out_$chain $clock $slice_out]

  set head [chain_head "scan_in\[$chain\]"]
  set old [$slice_in getNet]
  $slice_in disconnect
  set first [lmap item $before($chain) {lindex $item 0}]
  $slice_in connect [thread_chain $head [concat $first $entry_latch]]
  if {$old ne "NULL"} {
    sweep_net $old
  }

  if {[$slice_out getNet] eq "NULL"} {
    $slice_out connect [odb::dbNet_create $block scan_lockup_out_${chain}_d]
  }
  set second [lmap item $after($chain) {lindex $item 0}]
  drive_port [thread_chain [$slice_out getNet] [concat $exit_latch $second]] "scan_out\[$chain\]"

  set top_length [expr {[llength $first] + [llength $second]}]
  set entries [lmap inst $first {list flop [$inst getName]}]
  lappend entries [list lockup [$entry_latch getName]]
  if {[dict exists $slice_records $index]} {
    set length [expr {$top_length + $slice_length($index)}]
    set inversion [expr {($top_length + $slice_inversion($index)) % 2}]
    lappend entries [list slice [$slice getName] $index $slice_length($index) $slice_inversion($index)]
  } else {
    set length -
    set inversion -
    lappend entries [list slice [$slice getName] $index - -]
  }
  lappend entries [list lockup [$exit_latch getName]]
  lappend entries {*}[lmap inst $second {list flop [$inst getName]}]
  lappend records [dict create index $chain scan_in "scan_in\[$chain\]" scan_out "scan_out\[$chain\]" \
    length $length inversion $inversion entries $entries]
  lappend top_lengths $top_length
}

# ----------------------------------------------------------------------
# Legalization and chain file
# ----------------------------------------------------------------------

# After global placement the flow's detailed placement legalizes the
# latches. A database that was placed already is legalized here.
if {[info exists ::env(SCAN_LEGALIZE)] && $::env(SCAN_LEGALIZE)} {
  detailed_placement
}

write_chain_file [file join $::env(RESULTS_DIR) scan_chains.txt] [$block getName] $records

utl::info FLW 947 "scan: [llength $flops] top flops in $chain_count segments of\
  [tcl::mathfunc::min {*}$top_lengths] to [tcl::mathfunc::max {*}$top_lengths],\
  [expr {2 * $chain_count}] lockup latches"
