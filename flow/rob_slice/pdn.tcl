# GLOBAL CONNECTIONS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# M1 and M2 follow the rails, M5 and M6 carry the straps, and the M6 straps are the
# slice's supply pins, where the top lands its M7 straps. The slice's share of the drop is
# 0.4%, and nearly all of it is along the thin rails between two M5 straps, so the M5 pitch
# is half the platform's 5.4 um: at placement this took the worst drop from 0.50% to 0.22%.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# The SRAMs bring their supply on M4 rails across the whole array, which the M5 straps cross
define_pdn_grid -name macro -voltage_domains CORE -macro -orient {R0 R180 MX MY} -default \
  -halo "$::env(MACRO_KEEPOUT) $::env(MACRO_KEEPOUT) $::env(MACRO_KEEPOUT) $::env(MACRO_KEEPOUT)"
add_pdn_connect -grid macro -layers {M4 M5}
