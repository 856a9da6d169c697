# REPAIR ON GLOBAL ROUTES
# The repair after the tree saw placement parasitics only. Slew, load, setup and hold are mended
# again on the global routes, so that the detailed route starts with timing nearly met. The pin
# runs stay special and untouched until their guides are written below.
source [file join [file dirname [info script]] repair.tcl]
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
unset_dont_use $delay_cells
repair_by_mode
set_dont_use $delay_cells
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_by_mode
write_guides $::env(RESULTS_DIR)/route.guide

source [file join [file dirname [info script]] pin_guides.tcl]
