# ----------------------------------------------------------------------
# chains_bad.tcl
# Spoils a stitched slice or top for the chain check
# ----------------------------------------------------------------------

# Usage: openroad -exit -no_init tests/cases/chains_bad.tcl with CHECK_DB
# (stitched database), CHECK_CHAINS (its scan_chains.txt) and BAD_DB
# (output) set.

source [file join [file dirname [info script]] .. .. flow common dft.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set chains [read_chain_file $::env(CHECK_CHAINS)]

proc chain_flops {chains index} {
  set insts {}
  foreach entry [dict get $chains $index entries] {
    if {[lindex $entry 0] eq "flop"} {
      lappend insts [[ord::get_db_block] findInst [lindex $entry 1]]
    }
  }
  return $insts
}

proc feed {inst from} {
  set pin [$inst findITerm SI]
  $pin disconnect
  $pin connect [[$from findITerm QN] getNet]
}

# chain 1 cut after 70 flops
set cut [lindex [chain_flops $chains 1] 70]
feed $cut $cut

# thirty flops of chain 2 moved into chain 3
set from [chain_flops $chains 2]
set into [chain_flops $chains 3]
feed [lindex $from 90] [lindex $from 59]
feed [lindex $from 60] [lindex $into 95]
feed [lindex $into 96] [lindex $from 89]

# chain 4 enters its slice without a lockup latch
foreach entry [dict get $chains 4 entries] {
  if {[lindex $entry 0] eq "lockup"} {
    set latch [$block findInst [lindex $entry 1]]
    set input [[$latch findITerm D] getNet]
    set output [[$latch findITerm Q] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $latch
    odb::dbNet_destroy $output
    break
  }
}

# scan_in[5] also drives a functional input of a chain 6 flop
set victim [[lindex [chain_flops $chains 6] 10] findITerm D]
$victim disconnect
$victim connect [[$block findBTerm "scan_in\[5\]"] getNet]

write_db $::env(BAD_DB)
