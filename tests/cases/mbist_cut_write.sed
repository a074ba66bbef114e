# ----------------------------------------------------------------------
# mbist_cut_write.sed
# Slice netlist with one macro's write enable tied low
# ----------------------------------------------------------------------

# Write buffer sector 1 (macro 1 of each slice) is never written, so
# March C- must fail it in all eight slices.

# hierarchical netlist, macro inside its wrapper
/^module .*u_write_buffer\.u_bank_1 /,/^endmodule/ {
  /u_macro *(/,/;/ s/\.we_in([^)]*)/.we_in(1'b0)/
}

# flat netlist
/u_write_buffer\/u_bank_1\/u_macro *(/,/;/ s/\.we_in([^)]*)/.we_in(1'b0)/
