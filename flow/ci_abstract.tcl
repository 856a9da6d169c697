# Timing view of the placed slice at one corner, with ideal clocks and no wire parasitics, and its
# abstract, so that the landing checks can synthesize and judge the top without a routed slice.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(ROB_CI_CORNER)
set libraries [dict get [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typ "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)" \
  fast $::env(FAST_LIB_FILES)] $corner]

define_corners $corner
foreach file $libraries {
  read_liberty -corner $corner $file
}
read_db $::env(RESULTS_DIR)/3_place.odb

# CONSTRAINTS
source $::env(ROB_SDC_FILE)
set_drive 0 [all_inputs]

# VIEWS
set views $::env(ROB_CI_VIEWS)
file mkdir $views
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
