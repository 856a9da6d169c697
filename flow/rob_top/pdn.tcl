source [file join [file dirname [info script]] geometry.tcl]

# GLOBAL CONNECTIONS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# SPINE AND CHANNELS
# Rails on M1 and M2, M5 and M6 straps as in the slice, then M7 over the whole die. The first M5
# pair stands half a pitch in from the west edge and the last 3.7 um in from the east edge, so
# that their via stacks keep clear of the side pins.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M6 -width $::m6_strap_width -spacing $::m6_strap_spacing \
  -pitch $::m6_strap_pitch -offset $::m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $::m7_strap_width -spacing $::m7_strap_spacing \
  -pitch $::m7_strap_pitch -offset $::m7_strap_offset

# MESH
add_pdn_stripe -grid core -layer M8 -width $::mesh_strap_width -spacing $::mesh_strap_spacing \
  -pitch $::m8_strap_pitch -offset [expr {$::m8_strap_pitch / 4.0}]
add_pdn_stripe -grid core -layer M9 -width $::mesh_strap_width -spacing $::mesh_strap_spacing \
  -pitch $::m9_strap_pitch -offset [expr {$::m9_strap_pitch / 4.0}]

# VIAS
# V6 and V7 cuts at 78 nm keep the deck's 45 nm spacing, V8 cuts at 114 nm its stream check
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SLICES
# The M7 straps drop onto the slices' M6 supply pins
define_pdn_grid -name slices -macro -cells rob_slice -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078

# ATTRIBUTE SRAMS
define_pdn_grid -name tables -macro -cells fakeram_256x64 -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid tables -layers {M4 M5}
