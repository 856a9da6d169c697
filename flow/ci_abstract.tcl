# Slow-corner timing view and abstract of the placed slice, with ideal clocks and no
# wire parasitics, so that the landing checks can synthesize and judge the top without a routed slice.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $file
}
read_db $::env(RESULTS_DIR)/3_place.odb

# CONSTRAINTS
source $::env(ROB_SDC_FILE)
set_drive 0 [all_inputs]

# VIEWS
set views $::env(ROB_CI_VIEWS)
file mkdir $views
write_timing_model -scene slow $views/$::env(DESIGN_NAME)_slow.lib
file copy -force $views/$::env(DESIGN_NAME)_slow.lib $views/$::env(DESIGN_NAME)_fast.lib
file copy -force $views/$::env(DESIGN_NAME)_slow.lib $views/$::env(DESIGN_NAME)_typ.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
