set database $::env(SUMMARY_DB)
set sdc $::env(SUMMARY_SDC)
set picture [expr {[info exists ::env(SUMMARY_PNG)] ? $::env(SUMMARY_PNG) : ""}]

# LIBRARIES
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $database
read_sdc $sdc
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
if {[file exists [file rootname $database].spef]} {
  read_spef [file rootname $database].spef
} else {
  estimate_parasitics -placement
}

# TIMING
foreach corner {slow fast} {
  set setup [sta::worst_slack_scene [sta::find_scene $corner] max]
  set hold [sta::worst_slack_scene [sta::find_scene $corner] min]
  puts [format "timing %s: worst setup slack %.1f ps, tns %.1f ps, worst hold slack %.1f ps" $corner \
    [sta::time_sta_ui $setup] [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] max]] \
    [sta::time_sta_ui $hold]]
}

# AREA AND CELLS
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master getType] in {CORE_SPACER} || [string match *FILLER* [$master getName]] || [string match *DECAP* [$master getName]]} {
    continue
  }
  set used [expr {$used + $area}]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
puts [format "area: core %.1f um2, cells taps and macros %.1f um2, utilization %.2f%%" $core_area $used [expr {100 * $used / $core_area}]]
puts [format "cells: %d, SLVT %d (%.1f%%)" $cells $slvt [expr {$cells ? 100.0 * $slvt / $cells : 0}]]

# PICTURE
if {$picture ne ""} {
  set die [$block getDieArea]
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Instances/StdCells/*" visible false
  # Cells of each module given in SUMMARY_MODULES in a highlight color of their own
  if {[info exists ::env(SUMMARY_MODULES)]} {
    set group 0
    foreach module $::env(SUMMARY_MODULES) {
      select -type Inst -name "$module*" -highlight $group
      incr group
    }
  }
  save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 480 $picture
}
