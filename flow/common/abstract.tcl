# One corner a session: with several loaded, every view would get the slow clock-to-output
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corner $::env(ABSTRACT_CORNER)
set libraries [dict get [dict create \
  slow $::env(SLOW_LIB_FILES) \
  typ "$::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)" \
  fast $::env(FAST_LIB_FILES)] $corner]

define_corners $corner
foreach file $libraries {
  read_liberty -corner $corner $file
}

# The final database with its parasitics, a tree-stage one for an early start of the top, or for
# the landing checks a placed one with ideal clocks
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "6_final"}]
read_db $::env(RESULTS_DIR)/$stage.odb
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set ::clock_tree_built 1
} elseif {$stage eq "4_cts"} {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
  set ::clock_tree_built 1
}

# CONSTRAINTS
# The top drives the slice's ports with its own cells. A driving cell here would count its
# delay into every arc of the model, the clock port's too, and hide hold at the top. The
# constraints are read with set_driving_cell left out: a later set_drive 0 does not undo it
# (the fast view's clock insertion read 121.5 ps with it and 108.2 ps without).
rename set_driving_cell abstract_set_driving_cell
proc set_driving_cell {args} {}
source $::env(ROB_SDC_FILE)
rename set_driving_cell {}
rename abstract_set_driving_cell set_driving_cell
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]

# VIEWS
set views [expr {[info exists ::env(ABSTRACT_VIEWS)] ? $::env(ABSTRACT_VIEWS) : $::env(RESULTS_DIR)}]
file mkdir $views
write_timing_model -scene $corner $views/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
