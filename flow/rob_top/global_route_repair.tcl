# REPAIR ON GLOBAL ROUTES
# The repair after the tree saw placement parasitics only. Slew, load, setup and hold are mended
# again on the global routes, so that the detailed route starts with timing nearly met. The pin
# runs stay special and untouched until their guides are written below.
source [file join [file dirname [info script]] repair.tcl]
set block [ord::get_db_block]

# The cells that pin_landing.tcl put under the north and south pins keep their places. Left
# free, the legalizer after the repair moved some of them onto a neighbour's track, and the two
# runs then crossed under their pins on M7 (7 shorts in the route of a881073).
set ::pin_cells {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  foreach iterm [$net getITerms] { lappend ::pin_cells [$iterm getInst] }
}
utl::info FLW 958 "repair: [llength $::pin_cells] pin cells held in place"
proc legalize_around_pin_cells {} {
  foreach inst $::pin_cells { $inst setPlacementStatus FIRM }
  detailed_placement
  foreach inst $::pin_cells { $inst setPlacementStatus PLACED }
}

# Slew and load with a margin: the detailed routes of the long nets over the spine came out
# slower than their global routes, and the slew misses at sign-off were all on such nets.
proc repair_design_with_margin {} {
  repair_design -slew_margin 20 -cap_margin 10 -verbose
}

estimate_parasitics -global_routing
repair_design_with_margin
global_route -start_incremental
legalize_around_pin_cells
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_by_mode

# The hold buffers are weak cells, and some drove long nets over the slew limit. Slew is mended
# once more and hold after it.
estimate_parasitics -global_routing
repair_design_with_margin
repair_hold_by_mode
set_dont_use $delay_cells
global_route -start_incremental
legalize_around_pin_cells
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_by_mode
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] pin_guides.tcl]
