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

# Each round of repairs ends with the new cells routed and the estimate taken again from the routes
proc route_round {name} {
  global_route -start_incremental
  legalize_around_pin_cells
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_$name.rpt
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
repair_design_with_margin
route_round post_repair_design

set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_by_mode
route_round post_repair_timing

# The hold buffers are weak cells, placed before they had a route. Routed, some of their nets
# went round the crowded spine and gave 520 ps of slew (the global route of a4975b3 ended with 17
# such pins and setup -60.3 ps). Slew, setup and hold are mended again on the routes, until no
# slew miss is left or after five rounds. Under the 320 ps limit on every pin (the slices' inputs
# included) the third round still began with 14 misses, and its hold buffers made more (967c8ea).
source $::env(ROB_COMMON_DIR)/eco_common.tcl
for {set round 1} {$round <= 5} {incr round} {
  set misses [llength [eco_slew_pins]]
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  unset_case_analysis [get_ports {scan_en test_mode}]
  utl::info FLW 967 [format "repair: round %d starts with %d slew misses and setup %.1f ps" $round $misses $setup]
  if {$misses == 0 && $setup >= 0} break
  repair_design_with_margin
  repair_by_mode
  route_round post_repair_$round
}
set_dont_use $delay_cells
check_placement -verbose
global_connect

report_by_mode
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_checks -path_delay max -group_path_count 5 -format end
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] pin_guides.tcl]
