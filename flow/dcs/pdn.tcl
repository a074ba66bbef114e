# ----------------------------------------------------------------------
# pdn.tcl
# Top grid: strip rails, M7 over the slices, M8 and M9 mesh
# ----------------------------------------------------------------------

# ORFS sources its hooks inside a procedure. Run at global level instead,
# so that the settings are seen below.
if {[info level] > 0} {
  uplevel #0 [list source [info script]]
  return
}

source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------

define_pdn_grid -name top -voltage_domains CORE

# cell rails in the strip and the north band
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 feed the rails. The slices cut both, so they stand in the
# strip and the band only, with one M6 pair centred in the band.
set m6_width  0.288
set m6_gap    0.096
set m6_pitch  10.8
set band_mid  [expr {($band_bottom + $die_height - $core_inset) / 2}]
set m6_offset [expr {fmod($band_mid - $m6_width - $m6_gap / 2 - $core_inset, $m6_pitch)}]
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_gap -pitch $m6_pitch \
  -offset $m6_offset

# M7 runs north to south over the slices and lands on their M6 pins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 1.616 -pitch 4.32 -offset 2.0

# Mesh fed by the bumps: 1.9 um per net every 6 um on both layers, just
# under the deck's 2 um width limit and 1 um from the other net (M8.W.5
# and M8.S.8 in the ASAP7 rule deck). The signoff reads the top metals
# with M7's sheet resistance, and the slices' 67 mW each saw 3.8% of
# static drop through 1.6 um every 10 um (t09). Each 16 um pad covers two
# straps of its net at least, and flow/dcs/bumps.tcl finds them.
set mesh_width 1.9
set mesh_pitch 6.0
set mesh_space [expr {$mesh_pitch / 2 - $mesh_width}]
set m9_offset  [expr {fmod($bump_x0 + 2.5 - $mesh_width / 2 - $core_inset, $mesh_pitch)}]
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $mesh_width -spacing $mesh_space -pitch $mesh_pitch \
  -offset $m9_offset

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M7 M8}

# Stock via arrays break the DRC deck's V6 spacing and the cut rules
# between M8 and M9, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------

# The slices' supply pins are M6 straps. The core grid's M7 crosses them,
# so the slice grid adds only the vias.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells dcs_slice \
  -halo [list $slice_halo $slice_halo $slice_halo $slice_halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
