source $::env(SCRIPTS_DIR)/load.tcl

# A threshold swap on the routed database. Each buffer or inverter that drives a pin over its slew
# limit in the extracted parasitics takes the same cell in the faster threshold, whose layout and
# pins are the same, so no wire changes and the parasitics stay valid.
set results $::env(RESULTS_DIR)
set pre_eco $results/5_4_route_pre_eco
foreach suffix {odb sdc spef} {
  if {![file exists $pre_eco.$suffix]} {
    utl::error FLW 960 "eco: $pre_eco.$suffix not found, run the extraction step first"
  }
}
source [file join [file dirname [info script]] eco_common.tcl]
eco_load_routed $pre_eco

proc slack_figures {} {
  return [list \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
}

set misses_before [eco_slew_pins]
lassign [slack_figures] setup_before hold_before

# SWAP
set swapped 0
dict for {cell_name pin} [eco_slew_drivers] {
  set master [get_property [get_cells $cell_name] ref_name]
  if {![regexp {^((BUF|INV)x\d+[a-z]*_ASAP7_75t_)R$} $master -> stem]} {
    continue
  }
  replace_cell [get_cells $cell_name] ${stem}L
  incr swapped
  utl::info FLW 962 "eco: $cell_name $master -> ${stem}L for the slew at $pin"
}

set misses_after [eco_slew_pins]
lassign [slack_figures] setup_after hold_after
puts [format "%-12s %12s %12s" figure before after]
puts [format "%-12s %12d %12d" slew_pins [llength $misses_before] [llength $misses_after]]
puts [format "%-12s %12.2f %12.2f" setup_wns $setup_before $setup_after]
puts [format "%-12s %12.2f %12.2f" hold_wns $hold_before $hold_after]

# CHECKS
set failures {}
if {[llength $misses_after]} {
  lappend failures "[llength $misses_after] pins still over their slew limit"
}
if {$setup_after < min($setup_before, 0) || $hold_after < min($hold_before, 0)} {
  lappend failures "slack fell: setup $setup_before to $setup_after ps, hold $hold_before to $hold_after ps"
}
if {[llength $failures]} {
  utl::error FLW 963 "eco: [join $failures {, }]; 5_route.odb is left as it was"
}

write_db $results/5_4_route_vt.odb
file copy -force $results/5_4_route_vt.odb $results/5_route.odb
file copy -force $pre_eco.sdc $results/5_route.sdc
utl::info FLW 964 "eco: $swapped cells swapped, 5_route.odb replaced"
