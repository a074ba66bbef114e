# ----------------------------------------------------------------------
# gate_liberty.tcl
# Sequential library with unconditional clock-gate arcs
# ----------------------------------------------------------------------

# Usage: tclsh scripts/gate_liberty.tcl SOURCE.lib COPY.lib
#
# The kit's clock gates carry their CLK to GCLK arcs with the condition
# "(ENA) + (!ENA * SE)". Under case analysis the timer evaluates it, and
# a gate whose enables are held at 0 in a mode then passes no clock, so
# the registers behind it drop out of the timing. Sign-off times those
# arcs whatever the enables, and so does the copy written here.

lassign $argv source copy
set input [open $source]
set output [open $copy.part w]

set pin ""
set group ""
set cells 0
set removed 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*cell\s*\(\s*"?(ICG\w+)} $line -> name]} {
    incr cells
  } elseif {[regexp {^\s*pin\s*\(\s*"?(\w+)} $line -> pin]} {
    set group ""
  } elseif {[regexp {^\s*(timing|internal_power)\s*\(} $line -> group]} {
  } elseif {$pin eq "GCLK" && $group eq "timing" && [regexp {^\s*when\s*:\s*"\(ENA\) \+ \(!ENA \* SE\)"\s*;\s*$} $line]} {
    incr removed
    continue
  }
  puts $output $line
}
close $input
close $output

if {$cells == 0 || $removed != $cells} {
  file delete $copy.part
  puts "GATE-LIBERTY FAIL $source: $removed conditions removed for $cells clock gates"
  exit 1
}
file rename -force $copy.part $copy
puts "GATE-LIBERTY $copy: condition removed from the GCLK arc of $cells clock gates"
