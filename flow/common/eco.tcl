source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set pre_eco $results/5_4_route_pre_eco

# PARASITICS OF THE ROUTED DATABASE
# extract_parasitics rewrites the wires it reads and drops the router's patches, so the
# pre-ECO parasitics come from a session of their own that writes no database.
if {$::env(ECO_STEP) eq "extract"} {
  foreach file {5_route.odb 5_route.sdc 5_3_fillcell.odb} {
    if {![file exists $results/$file]} {
      utl::error FLW 981 "eco: $results/$file not found"
    }
  }

  # A 5_route.odb equal to 5_3_fillcell.odb comes from the router and becomes the pre-ECO copy.
  # Any other 5_route.odb is an earlier ECO result, so the stage starts again from that copy.
  set fresh [expr {[file size $results/5_route.odb] == [file size $results/5_3_fillcell.odb]
                   && ![catch {exec cmp -s $results/5_route.odb $results/5_3_fillcell.odb}]}]
  if {$fresh} {
    file copy -force $results/5_route.odb $pre_eco.odb
    file copy -force $results/5_route.sdc $pre_eco.sdc
    utl::info FLW 982 "eco: 5_route.odb is a fresh route, kept as [file tail $pre_eco].odb"
  } elseif {[file exists $pre_eco.odb] && [file exists $pre_eco.sdc]} {
    utl::info FLW 983 "eco: 5_route.odb is an earlier ECO result, starting from [file tail $pre_eco].odb"
  } else {
    utl::error FLW 984 "eco: 5_route.odb differs from 5_3_fillcell.odb and there is no [file tail $pre_eco].odb"
  }

  read_db $pre_eco.odb
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $pre_eco.spef
  file delete $::env(DESIGN_NAME).totCap
  exit
}

# DATABASE, CONSTRAINTS AND PARASITICS
# ECO_BASE names the database to start from when it is not the fresh route: after the threshold
# swaps (5_4_route_vt), whose wires are the fresh route's
source [file join [file dirname [info script]] eco_common.tcl]
set base [expr {[info exists ::env(ECO_BASE)] && $::env(ECO_BASE) ne "" ? "$results/$::env(ECO_BASE)" : ""}]
if {$base ne "" && ![file exists $base.odb]} {
  utl::error FLW 904 "eco: $base.odb not found"
}
eco_load_routed $pre_eco $base
set block [ord::get_db_block]

# Setup at SS with the scan pins held low, as every mode but shift holds them (free, test_mode
# gives paths that no mode has), hold at FF with them free, and the pins over their slew limit at SS
set held [get_ports -quiet {scan_en test_mode}]
proc eco_figures {} {
  set slow [sta::find_scene slow]
  set fast [sta::find_scene fast]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set slews [sta::redirect_string_end]
  puts -nonewline $slews
  set worst_slew -
  regexp {\S+\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)} $slews -> worst_slew
  if {[llength $::held]} { set_case_analysis 0 $::held }
  set setup_wns [sta::time_sta_ui [sta::worst_slack_scene $slow max]]
  set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $slow max]]
  if {[llength $::held]} { unset_case_analysis $::held }
  return [dict create \
    setup_wns $setup_wns \
    setup_tns $setup_tns \
    hold_wns [sta::time_sta_ui [sta::worst_slack_scene $fast min]] \
    hold_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $fast min]] \
    slew_pins [regexp -all {\(VIOLATED\)} $slews] \
    worst_slew $worst_slew]
}

proc router_markers {block} {
  set category [$block findMarkerCategory DRC]
  return [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
}

# Pins of every signal net with their cells' masters and places
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set entries [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend entries [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
        [$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $entries]
  }
  return $pins
}

utl::info FLW 985 "eco: before the ECO"
set before [eco_figures]
dict set before markers [router_markers $block]

# Register clock pins slower at SS than ECO_CLOCK_SLEW_PS, where it is set. Sign-off holds every
# register's clock pin to a slew at TT that no constraint gives the repairs.
proc eco_slow_clock_pins {} {
  if {![info exists ::env(ECO_CLOCK_SLEW_PS)] || $::env(ECO_CLOCK_SLEW_PS) eq ""} {
    return {}
  }
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SLEW_PS)} {
      lappend pins $pin
    }
  }
  return $pins
}

# Nothing to mend: the base stands as the result, unrouted and unchanged. Setup and hold are judged
# against the margins that the repairs take (SETUP_SLACK_MARGIN and HOLD_SLACK_MARGIN, in ps).
set setup_margin [expr {[info exists ::env(SETUP_SLACK_MARGIN)] && $::env(SETUP_SLACK_MARGIN) ne "" ? $::env(SETUP_SLACK_MARGIN) : 0}]
set hold_margin [expr {[info exists ::env(HOLD_SLACK_MARGIN)] && $::env(HOLD_SLACK_MARGIN) ne "" ? $::env(HOLD_SLACK_MARGIN) : 0}]
if {[dict get $before setup_wns] >= $setup_margin && [dict get $before hold_wns] >= $hold_margin && [dict get $before slew_pins] == 0
    && [llength [eco_slow_clock_pins]] == 0} {
  if {$base ne ""} {
    file copy -force $base.odb $results/5_route.odb
  }
  utl::info FLW 905 "eco: no slew or clock slew miss, setup has its $setup_margin ps and hold its $hold_margin ps; 5_route.odb is [file tail [expr {$base ne "" ? $base : $pre_eco}]].odb"
  exit
}

# REPAIR
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental

set pins_before [net_pins $block]
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The margin covers the new nets, which are only estimated until they are routed and extracted
repair_design -slew_margin 10 -verbose
if {[llength $held]} { set_case_analysis 0 $held }
repair_timing_helper -setup
if {[llength $held]} { unset_case_analysis $held }

# Delay cells for hold only, as after the tree
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[llength $delay_cells] == 0} {
  utl::error FLW 986 "eco: no HB delay cells in the libraries"
}
unset_dont_use $delay_cells
set test_mode [get_ports -quiet test_mode]
if {[llength $test_mode]} { set_case_analysis 0 $test_mode }
repair_timing_helper -hold
if {[llength $test_mode]} { unset_case_analysis $test_mode }
set_dont_use $delay_cells

# STRONGER DRIVERS
# A buffer or inverter takes the first cell of its kind and threshold with at least twice its
# strength. Returns the new master, "" where there is none, or "-" for another kind of cell.
proc eco_stronger_master {master} {
  if {![regexp {^(BUF|INV)x(\d+)[a-z]*_ASAP7_75t_(.)$} $master -> kind strength vt]} {
    return -
  }
  foreach candidate {2 3 4 5 6 8 10 12 16 24} {
    if {$candidate < 2 * $strength} continue
    foreach suffix {"" f} {
      set name ${kind}x${candidate}${suffix}_ASAP7_75t_$vt
      if {[[ord::get_db] findMaster $name] ne "NULL"} {
        return $name
      }
    }
  }
  return ""
}

# DRIVERS OF EXTRACTED SLEW MISSES
# repair_design reads estimated wires here (EST-0027) and passes nets whose extracted slew is over
# the limit, such as a placement buffer on 69 loads at 328 ps. A buffer or inverter that drives a
# pin over the limit is replaced by a stronger one.
dict for {cell_name pin_name} [eco_slew_drivers] {
  set cell [get_cells $cell_name]
  set master [get_property $cell ref_name]
  set stronger [eco_stronger_master $master]
  if {$stronger eq "-"} {
    utl::warn FLW 996 "eco: slew miss at $pin_name behind $master, not a buffer or inverter"
    continue
  }
  if {$stronger eq ""} {
    utl::warn FLW 997 "eco: no cell stronger than $master for the slew miss at $pin_name"
    continue
  }
  replace_cell $cell $stronger
  utl::info FLW 998 "eco: $cell_name $master -> $stronger for the slew at $pin_name"
}

# DRIVERS OF SLOW CLOCK PINS
# The buffer that drives a register clock pin over ECO_CLOCK_SLEW_PS at SS is replaced by a
# stronger one.
set clock_drivers {}
foreach pin [eco_slow_clock_pins] {
  set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  if {$driver eq ""} continue
  dict set clock_drivers [get_full_name [get_cells -of_objects $driver]] [get_full_name $pin]
}
dict for {cell_name pin_name} $clock_drivers {
  set cell [get_cells $cell_name]
  set master [get_property $cell ref_name]
  set stronger [eco_stronger_master $master]
  if {$stronger eq "-"} {
    utl::warn FLW 907 "eco: clock slew at $pin_name behind $master, not a buffer or inverter"
    continue
  }
  if {$stronger eq ""} {
    utl::warn FLW 908 "eco: no cell stronger than $master for the clock slew at $pin_name"
    continue
  }
  replace_cell $cell $stronger
  utl::info FLW 909 "eco: $cell_name $master -> $stronger for the clock slew at $pin_name"
}

# LEGALIZATION OF NEW AND RESIZED CELLS
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend changed $inst
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# NEIGHBOURS OF NEW AND MOVED CELLS
# A new cell can take the access points of an old neighbour's pins, and the router then stops with
# DRT-1231 on a net that the ECO did not touch. Every net on a cell within a micrometre of a new or
# moved cell, in its row or the rows beside it, is routed again.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bin [expr {5 * [$block getDbUnitsPerMicron]}]
set margin [$block getDbUnitsPerMicron]
set bins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend bins [list [expr {[$box yMin] / $row_height}] [expr {[$box xMin] / $bin}]] $inst
}
set neighbour_nets {}
foreach inst $changed {
  set box [$inst getBBox]
  set row [expr {[$box yMin] / $row_height}]
  set column [expr {[$box xMin] / $bin}]
  foreach near_row [list [expr {$row - 1}] $row [expr {$row + 1}]] {
    foreach near_column [list [expr {$column - 1}] $column [expr {$column + 1}]] {
      if {![dict exists $bins [list $near_row $near_column]]} {
        continue
      }
      foreach other [dict get $bins [list $near_row $near_column]] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < [$box xMin] - $margin || [$other_box xMin] > [$box xMax] + $margin} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} {
            continue
          }
          dict set neighbour_nets [$net getName] 1
        }
      }
    }
  }
}

# REROUTE OF CHANGED NETS
# With ECO_ROUTE_ALL set to 1, the wires of every signal net are removed and kept guides lead the
# detailed route, as in the flow's own route stage. On the slice, the incremental route over the
# kept wires of the others worked over the whole block and ended with 923 router markers, and with
# no change at all it stopped on DRT-1231 (route_check_probe.tcl), while the flow's route of the
# same guides ends with none.
set route_all [expr {[env_var_exists_and_non_empty ECO_ROUTE_ALL] && $::env(ECO_ROUTE_ALL)}]
set rerouted 0
dict for {name entries} [net_pins $block] {
  if {!$route_all && [dict exists $pins_before $name] && [dict get $pins_before $name] eq $entries
      && ![dict exists $neighbour_nets $name]} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 987 "eco: [llength $changed] new or resized cells legalized, wires of $rerouted nets removed"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

set route_args [eco_route_args]
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1"
if {[env_var_exists_and_non_empty DETAILED_ROUTE_ARGS]} {
  set route_args $::env(DETAILED_ROUTE_ARGS)
}
# The level's own hooks around the detailed route, as in the flow's route stage. At the top they
# hold signals to M2 to M7 and close the spare M7 tracks of the pin runs; without them the whole
# route of the rebuilt top put 49 nets on M8.
source_env_var_if_exists PRE_DETAIL_ROUTE_TCL

# The router can stop in pin access with DRT-1231 on a pin of a cell that the ECO left alone. The
# wires of every net on that cell are then removed and the router runs again, at most eight times.
set route_tries 0
while 1 {
  utl::teeStringBegin
  set route_failed [catch {detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt {*}$route_args} route_error]
  set route_log [utl::teeStringEnd]
  if {!$route_failed} {
    break
  }
  incr route_tries
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $route_log -> access_pin]} {
    utl::error FLW 992 "eco: detailed route stopped with $route_error"
  }
  if {$route_tries >= 8} {
    utl::error FLW 993 "eco: detailed route stopped $route_tries times on pins without access point, last $access_pin"
  }
  set access_inst [$block findInst [string range $access_pin 0 [expr {[string last / $access_pin] - 1}]]]
  if {$access_inst eq "NULL"} {
    utl::error FLW 994 "eco: no cell for pin $access_pin named by the router"
  }
  set cleared 0
  foreach iterm [$access_inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  utl::info FLW 995 "eco: router stop $route_tries on $access_pin, wires of $cleared nets on its cell removed"
}
source_env_var_if_exists POST_DETAIL_ROUTE_TCL
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  utl::error FLW 988 "eco: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# The database is written ahead of the extraction, which would drop the router's patches
write_db $results/5_4_route_eco.odb
write_sdc -no_timestamp $results/5_4_route_eco.sdc

# FIGURES AFTER THE ECO
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_4_route_eco.spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
  read_spef -corner $corner $results/5_4_route_eco.spef
}
# The port budgets' reference register is picked again on the new parasitics, as eco_load_routed
# picks it for the figures before. With the pick of the old ones, the whole route of the rebuilt
# top read setup +4.6 ps where a session that read the result afresh found +6.5 ps.
source $::env(ROB_SDC_FILE)
set_propagated_clock [all_clocks]

utl::info FLW 989 "eco: after the ECO"
set after [eco_figures]
dict set after markers [router_markers $block]

puts [format "%-12s %12s %12s" figure before after]
foreach key {setup_wns setup_tns hold_wns hold_tns slew_pins worst_slew markers} {
  puts [format "%-12s %12s %12s" $key [dict get $before $key] [dict get $after $key]]
}

# CHECKS
lassign [eco_judge $before $after $route_all $setup_margin $hold_margin] failures kept
foreach line $kept {
  utl::info FLW 912 "eco: $line"
}
if {[llength $failures]} {
  utl::error FLW 990 "eco: [join $failures {, }]; the result stays in 5_4_route_eco.odb"
}

file copy -force $results/5_4_route_eco.odb $results/5_route.odb
file copy -force $results/5_4_route_eco.sdc $results/5_route.sdc
utl::info FLW 991 "eco: 5_route.odb replaced by the ECO result"
