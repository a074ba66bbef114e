# ----------------------------------------------------------------------
# pdn.tcl
# Slice power grid
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Standard cell grid
# ----------------------------------------------------------------------

# Rails on M1 and M2, straps on M5 and M6. The M6 straps are the
# slice's supply pins, which the top joins from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------
# Macro grid
# ----------------------------------------------------------------------

# The macros' supply pins are M4 bars across their whole width, so the
# M5 straps that cross a macro land on them.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram7_64x256} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid macros -layers {M4 M5}

# The map and the register file are 8.36 um wide, so the core's M5
# straps cross them twice a rail. The s18 sign-off run read the slice's
# worst static drop at the register file (7.09 mV, 1.01% against 0.4%).
# Their own M5 straps, four times as dense, feed their M4 bars from the
# M6 straps above.
define_pdn_grid -name narrow_macros -voltage_domains CORE -macro \
  -cells {fakeram7_256x32 fakeregfile_64x64} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid narrow_macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid narrow_macros -layers {M4 M5}
add_pdn_connect -grid narrow_macros -layers {M5 M6}
