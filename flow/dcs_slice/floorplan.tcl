# ----------------------------------------------------------------------
# floorplan.tcl
# Slice macros, pins and placement blockages
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] .. common util.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]

set site_width 0.054
set row_height 0.27
set halo       $::env(MACRO_ROWS_HALO_X)

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set write_banks  [require_instances fakeram7_64x256 *write_buffer*bank* 2]
set return_banks [require_instances fakeram7_64x256 *return_buffer*bank* 2]
set map_macro    [require_instances fakeram7_256x32 *map* 1]
set rf_macro     [require_instances fakeregfile_64x64 *regfile* 1]

set bank_width  33.25
set bank_height 46.80
set map_width   8.36
set map_height  42.00
set rf_width    8.36
set rf_height   28.00

# The pins of every macro sit on its west edge, so the west column is
# mirrored to face the logic between the columns. Each bank has its 512
# data pins in the lower 32 um of that edge. The write buffers stand
# flipped against the north edge, so that both rows turn only address
# and control pins towards the band between them. The north row keeps a
# track of room for the move onto the tracks.
set west_x [snap_down $core_x0 $core_x0 $site_width]
set east_x [snap_down [expr {$core_x1 - $bank_width}] $core_x0 $site_width]
set south_y $core_y0
set north_y [snap_down [expr {$core_y1 - $bank_height - 0.048}] $core_y0 $row_height]

place_macro_at [lindex $write_banks 0]  $west_x $north_y R180
place_macro_at [lindex $write_banks 1]  $east_x $north_y MX
place_macro_at [lindex $return_banks 0] $west_x $south_y MY
place_macro_at [lindex $return_banks 1] $east_x $south_y R0

# Map and register file stand in the band between the rows, their pins
# facing the logic. Where the band is tall enough they stand against the
# core's west and east edges, in line with the columns, and the band
# beside them is open to the logic. In a lower slice they stand beside
# the columns, with a routing channel to the column for its address and
# control pins, and the pockets they close off carry wires only.
set channel   3.24
set data_band 32.0
set band_low  [expr {$south_y + $bank_height}]
set band_high $north_y
set band_mid  [expr {($band_low + $band_high) / 2}]
set in_line   [expr {$band_high - $band_low >= $map_height + 2 * $channel}]

if {$in_line} {
  set map_x $west_x
  set rf_x  [snap_down [expr {$core_x1 - $rf_width}] $core_x0 $site_width]
} else {
  set map_x [snap_down [expr {$west_x + $bank_width + $channel}] $core_x0 $site_width]
  set rf_x  [snap_down [expr {$east_x - $channel - $rf_width}] $core_x0 $site_width]
}
set map_y [snap_down [expr {$band_mid - $map_height / 2}] $core_y0 $row_height]
set rf_y  [snap_down [expr {$band_mid - $rf_height / 2}] $core_y0 $row_height]

if {$map_y < $south_y + $data_band || $map_y + $map_height > $north_y + $bank_height - $data_band} {
  utl::error FLW 903 "slice too low: the map would cover bank data pins"
}

place_macro_at $map_macro $map_x $map_y MY
place_macro_at $rf_macro  $rf_x  $rf_y  R0

# ----------------------------------------------------------------------
# Placement blockages
# ----------------------------------------------------------------------

# pockets and channels of a low slice
if {!$in_line} {
  create_blockage -region [list $west_x $band_low $map_x $band_high]
  create_blockage -region [list [expr {$rf_x + $rf_width}] $band_low [expr {$east_x + $bank_width}] $band_high]
  create_blockage -region [list [expr {$west_x + $bank_width}] $map_y $map_x [expr {$map_y + $map_height}]]
}

# Global placement leaves a strip in front of each bank's pins, past the
# row halo, free for their escape wires. The blockage is soft, so repair
# and hold buffers may use the strip later.
set front 4.32
foreach y [list $south_y $north_y] {
  create_blockage -region [list [expr {$west_x + $bank_width + $halo}] $y \
    [expr {$west_x + $bank_width + $halo + $front}] [expr {$y + $bank_height}]] -soft
  create_blockage -region [list [expr {$east_x - $halo - $front}] $y \
    [expr {$east_x - $halo}] [expr {$y + $bank_height}]] -soft
}

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Pins stay between the columns and alternate between M3 and M5. The
# same-layer pitch is a multiple of the M5 track pitch and at least four
# M3 tracks, and the M3 pins take the nearest M3 track. Buses are
# interleaved bit by bit (the bits of one beat position side by side),
# lower bits to the west, with the control ports in the middle.
set pin_layers {M3 M5}
set pin_span_x0 [expr {$west_x + $bank_width}]
set pin_span_x1 [expr {$east_x}]

proc interleave {args} {
  set result {}
  set length [tcl::mathfunc::max {*}[lmap list $args {llength $list}]]
  for {set i 0} {$i < $length} {incr i} {
    foreach list $args {
      if {$i < [llength $list]} {
        lappend result [lindex $list $i]
      }
    }
  }
  return $result
}

proc split_at {list count} {
  return [list [lrange $list 0 [expr {$count - 1}]] [lrange $list $count end]]
}

proc place_edge {edge west middle east pin_layers pin_span_x0 pin_span_x1} {
  set pins [concat $west $middle $east]
  set layers [llength $pin_layers]
  set side [expr {max([llength $west], [llength $east]) + [llength $middle] / 2.0}]
  set half_span [expr {($pin_span_x1 - $pin_span_x0) / 2}]
  set pitch [expr {floor($half_span * $layers / $side / 0.048 + 1e-6) * 0.048}]
  if {$pitch < 0.144} {
    utl::error FLW 904 "[llength $pins] pins do not fit on the $edge edge"
  }
  set centre [expr {($pin_span_x0 + $pin_span_x1) / 2}]
  set start [expr {$centre - ([llength $west] + [llength $middle] / 2.0) * $pitch / $layers}]
  place_pin_row $pins $edge $pin_layers $start $pitch
  utl::info FLW 905 "$edge edge: [llength $pins] pins, [format %.3f $pitch] um apart on each of $pin_layers"
}

# north: HBM read return and command
set rd_data [ports_matching {^hbm_rd_data\[}]
set wr_data [ports_matching {^hbm_cmd_wdata\[}]
set beats   [split_at [interleave $rd_data $wr_data] 288]
set hbm_control [concat \
  [ports_matching {^hbm_rd_valid$}] [ports_matching {^hbm_rd_tag\[}] \
  [ports_matching {^hbm_cmd_valid$}] [ports_matching {^hbm_cmd_ready$}] \
  [ports_matching {^hbm_cmd_write$}] [ports_matching {^hbm_cmd_tag\[}] \
  [ports_matching {^hbm_cmd_addr\[}]]
place_edge north [lindex $beats 0] $hbm_control [lindex $beats 1] \
  $pin_layers $pin_span_x0 $pin_span_x1

# south: L2 and codec data by bit, controls, clock and reset
set data [split_at [interleave \
  [ports_matching {^l2_req_data\[}] [ports_matching {^l2_rsp_data\[}] \
  [ports_matching {^codec_req_data\[}] [ports_matching {^codec_rsp_data\[}]] 576]
set west_control [concat \
  [ports_matching {^l2_req_valid$}] [ports_matching {^l2_req_ready$}] \
  [ports_matching {^l2_req_op\[}] [ports_matching {^l2_req_sectors\[}] \
  [ports_matching {^l2_req_id\[}] [ports_matching {^l2_req_addr\[}]]
set east_control [concat \
  [ports_matching {^l2_rsp_valid$}] [ports_matching {^l2_rsp_ready$}] \
  [ports_matching {^l2_rsp_sector$}] [ports_matching {^l2_rsp_status\[}] \
  [ports_matching {^l2_rsp_id\[}] [ports_matching {^l2_rsp_tag\[}] \
  [ports_matching {^codec_req_(valid|ready|credit)$}] [ports_matching {^codec_req_kind\[}] \
  [ports_matching {^codec_rsp_(valid|credit)$}] [ports_matching {^codec_rsp_(kind|status)\[}] \
  [ports_matching {^cfg_map_clear$}] [ports_matching {^map_(sets|refused)\[}] \
  [ports_matching {^mbist_(run|done|active)$}] [ports_matching {^mbist_(select|fail)\[}] \
  [ports_matching {^slice_id\[}] [ports_matching {^scan_(mode|en)$}] \
  [ports_matching {^scan_(in|out)\[}]]
place_edge south [concat [lindex $data 0] $west_control] {clk rst_n} \
  [concat $east_control [lindex $data 1]] $pin_layers $pin_span_x0 $pin_span_x1

check_pins_placed
