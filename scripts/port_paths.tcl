# ----------------------------------------------------------------------
# port_paths.tcl
# Worst path of each port bus, setup and hold
# ----------------------------------------------------------------------

# Ports group by bus name (l2_req_data[0] to [255] form l2_req_data).
# Clock pins carry no data budget and are left out. A bus with no timed
# path in the mode, such as one held by case analysis, gets a row of
# dashes. The file gets its name only when complete, and ends in a row
# that counts the groups.
proc write_port_paths {file_name title} {
  set clock_pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_pins [get_full_name $source]
    }
  }

  set groups [dict create]
  foreach direction {input output} {
    foreach port [get_ports -quiet -filter "direction == $direction" *] {
      set name [get_full_name $port]
      if {$name in $clock_pins} {
        continue
      }
      regsub {\[\d+\]$} $name {} bus
      dict lappend groups [list $direction $bus] $port
    }
  }

  set stream [open $file_name.part w]
  puts $stream "# $title"
  puts $stream [join {direction ports bits setup_ps setup_port setup_far_end hold_ps hold_port hold_far_end} \t]
  foreach key [lsort -dictionary [dict keys $groups]] {
    lassign $key direction bus
    set ports [dict get $groups $key]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    set row [list [string range $direction 0 end-3] $bus [llength $ports]]
    foreach delay {max min} {
      set worst ""
      foreach end [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
          set worst $end
        }
      }
      if {$worst eq ""} {
        lappend row - - -
        continue
      }
      set start [get_full_name [get_property $worst startpoint]]
      set finish [get_full_name [get_property $worst endpoint]]
      if {$direction eq "input"} {
        lappend row [format %.1f [get_property $worst slack]] $start $finish
      } else {
        lappend row [format %.1f [get_property $worst slack]] $finish $start
      }
    }
    puts $stream [join $row \t]
  }
  puts $stream "end\t[dict size $groups]"
  close $stream
  file rename -force $file_name.part $file_name
}
