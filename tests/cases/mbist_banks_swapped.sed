# ----------------------------------------------------------------------
# mbist_banks_swapped.sed
# Slice with the engine's return and write buffer compares swapped
# ----------------------------------------------------------------------

s/\.ram_rdata *({return_bank_rdata, write_bank_rdata})/.ram_rdata      ({write_bank_rdata, return_bank_rdata})/
