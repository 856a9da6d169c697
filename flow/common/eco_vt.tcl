source $::env(SCRIPTS_DIR)/load.tcl

# A threshold swap on the routed database. Each buffer or inverter that drives a pin over its slew
# limit in the extracted parasitics takes the same cell in the faster threshold, whose layout and
# pins are the same, so no wire changes and the parasitics stay valid. Setup and hold misses that
# remain are mended the same way, in both directions.
set results $::env(RESULTS_DIR)
set pre_eco $results/5_4_route_pre_eco
foreach suffix {odb sdc spef} {
  if {![file exists $pre_eco.$suffix]} {
    utl::error FLW 960 "eco: $pre_eco.$suffix not found, run the extraction step first"
  }
}
source [file join [file dirname [info script]] eco_common.tcl]
eco_load_routed $pre_eco

# Targets in ps: the setup swaps go on until every path at SS has ECO_SETUP_MARGIN_PS, and no
# setup swap may take a cell's hold slack at FF below ECO_HOLD_MARGIN_PS (or below its own
# slack, where that is less). Both are 0 unless the level's makefile sets them.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN_PS)] ? $::env(ECO_SETUP_MARGIN_PS) : 0}]
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN_PS)] ? $::env(ECO_HOLD_MARGIN_PS) : 0}]
utl::info FLW 966 "eco: setup target $setup_margin ps at SS, hold guard $hold_margin ps at FF"

# Setup with the scan pins held low, as every mode but shift holds them, and hold with them free
set held [get_ports -quiet {scan_en test_mode}]
proc slack_figures {} {
  if {[llength $::held]} { set_case_analysis 0 $::held }
  set setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene slow] max]]
  if {[llength $::held]} { unset_case_analysis $::held }
  return [list $setup [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]]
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

# SETUP
# Cells on each failing path at SS take the faster threshold, a round at a time, with the scan pins
# held low as the functional and MBIST modes hold them
proc path_cells {path} {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  return $cells
}

proc swap_to {cell from to} {
  set master [get_property $cell ref_name]
  if {![regexp "^(.*_ASAP7_75t_)$from\$" $master -> stem]
      || [[ord::get_db] findMaster ${stem}$to] eq "NULL" || [[sta::sta_to_db_inst $cell] isDoNotTouch]} {
    return 0
  }
  replace_cell $cell ${stem}$to
  return 1
}

set setup_swaps 0
if {[llength $held]} { set_case_analysis 0 $held }
for {set round 0} {$round < 6} {incr round} {
  # The paths are read in full before any swap, which invalidates them
  set cells {}
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -slack_max $setup_margin] {
    lappend cells {*}[path_cells $path]
  }
  # Registers keep their threshold, since a faster register shortens the scan path from it,
  # which this session times for hold with scan_en free only. A clock gate at the end of a
  # failing path may take it: it starts no data path, and its enable's setup time is the shorter
  # for it (on the route of 767191b three shader-return valid inputs missed their gates by up to
  # 14.9 ps with every other cell on the path already fast). A swap that would take the cell's
  # hold slack below the hold guard (or below its own slack, where that is less) is undone, and
  # the figures at the end show any hold that the gated registers lose.
  set count 0
  foreach cell [lsort -unique $cells] {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [get_property $cell ref_name]]} continue
    set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
    set hold [expr {$output eq "" ? 0 : [get_property $output slack_min]}]
    if {[swap_to $cell R L]} {
      if {$output ne "" && [get_property $output slack_min] < min($hold, $hold_margin)} {
        swap_to $cell L R
      } else {
        incr count
      }
    }
  }
  incr setup_swaps $count
  if {$count == 0} break
}
if {[llength $held]} { unset_case_analysis $held }

# HOLD
# Data cells on each path at FF under the hold guard take the slower threshold where the cell has
# 20 ps of setup slack at SS and keeps the setup target after the swap
set hold_swaps 0
for {set round 0} {$round < 6} {incr round} {
  set cells {}
  foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 -slack_max $hold_margin] {
    # The capturing register stays, and so does the launching one where the path starts at a clock
    set on_path [lrange [path_cells $path] 0 end-1]
    if {![get_property [get_property [lindex [get_property $path points] 0] pin] is_port]} {
      set on_path [lrange $on_path 1 end]
    }
    lappend cells {*}$on_path
  }
  set count 0
  foreach cell [lsort -unique $cells] {
    set output [lindex [get_pins -of_objects $cell -filter "direction==output"] 0]
    if {$output eq "" || [get_property $output slack_max] < 20} continue
    if {[swap_to $cell L R]} {
      if {[get_property $output slack_max] < $setup_margin} {
        swap_to $cell R L
      } else {
        incr count
      }
    }
  }
  incr hold_swaps $count
  if {$count == 0} break
}
utl::info FLW 965 "eco: $setup_swaps cells to LVT for setup, $hold_swaps cells to RVT for hold"

set misses_after [eco_slew_pins]
lassign [slack_figures] setup_after hold_after
puts [format "%-12s %12s %12s" figure before after]
puts [format "%-12s %12d %12d" slew_pins [llength $misses_before] [llength $misses_after]]
puts [format "%-12s %12.2f %12.2f" setup_wns $setup_before $setup_after]
puts [format "%-12s %12.2f %12.2f" hold_wns $hold_before $hold_after]

# CHECKS
set failures {}
if {[llength $misses_after] > [llength $misses_before]} {
  lappend failures "slew misses rose from [llength $misses_before] to [llength $misses_after]"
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
utl::info FLW 964 "eco: [expr {$swapped + $setup_swaps + $hold_swaps}] cells swapped, 5_route.odb replaced"
