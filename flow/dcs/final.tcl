# ----------------------------------------------------------------------
# final.tcl
# Settings ahead of the final report
# ----------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the drop
# analysis. The values are those of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ----------------------------------------------------------------------
# Net names
# ----------------------------------------------------------------------

# The trunk, tap and scan enable buffers drive nets of their own names.
# Verilog keeps nets and instances in one name space, so the netlist
# that the simulators read gets these nets renamed.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    $net rename ${name}_net
    incr renamed
  }
}
utl::info FLW 971 "final: $renamed nets renamed apart from their drivers"
