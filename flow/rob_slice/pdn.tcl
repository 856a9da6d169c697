# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 follow the rails, M5 and M6 carry the straps, and the M6 straps are the
# slice's supply pins, where the top lands its M7 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The SRAMs bring their supply on M4 across the whole array. Upright, those run along M4
# and meet the M5 straps; turned, they run north-south and meet the M6 straps instead.
define_pdn_grid -name macro_upright -voltage_domains CORE -macro -orient {R0 R180 MX MY} -default \
  -halo "$::env(MACRO_KEEPOUT) $::env(MACRO_KEEPOUT) $::env(MACRO_KEEPOUT) $::env(MACRO_KEEPOUT)"
add_pdn_connect -grid macro_upright -layers {M4 M5}

define_pdn_grid -name macro_turned -voltage_domains CORE -macro -orient {R90 R270 MXR90 MYR90} -default \
  -halo "$::env(MACRO_KEEPOUT) $::env(MACRO_KEEPOUT) $::env(MACRO_KEEPOUT) $::env(MACRO_KEEPOUT)"
add_pdn_connect -grid macro_turned -layers {M4 M6}
