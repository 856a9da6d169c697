# One corner a session: with several loaded, every view would get the slow clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(ABSTRACT_CORNER)
define_corners $corner
foreach file $::env([string toupper $corner]_LIB_FILES) {
  read_liberty -corner $corner $file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

# CONSTRAINTS
set ::clock_tree_built 1
source $::env(ROB_SDC_FILE)

# The top drives the slice's ports with its own cells. A driving cell here would count its
# delay into every arc of the model, the clock port's too, and hide hold at the top.
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -scene $corner $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
