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
load_design [file tail $pre_eco].odb [file tail $pre_eco].sdc
set ::clock_tree_built 1
source $::env(ROB_SDC_FILE)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $pre_eco.spef
}

proc slew_misses {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc slack_figures {} {
  return [list \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]] \
    [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
}

set misses_before [slew_misses]
lassign [slack_figures] setup_before hold_before

# SWAP
set swapped {}
foreach pin $misses_before {
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction==output"] 0]
  if {$driver eq ""} {
    continue
  }
  set cell [get_cells -of_objects $driver]
  set master [get_property $cell ref_name]
  if {[dict exists $swapped [get_full_name $cell]] || ![regexp {^((BUF|INV)x\d+[a-z]*_ASAP7_75t_)R$} $master -> stem]} {
    continue
  }
  replace_cell $cell ${stem}L
  dict set swapped [get_full_name $cell] ${stem}L
  utl::info FLW 962 "eco: [get_full_name $cell] $master -> ${stem}L for the slew at $pin"
}

set misses_after [slew_misses]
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
utl::info FLW 964 "eco: [dict size $swapped] cells swapped, 5_route.odb replaced"
