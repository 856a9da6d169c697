source [file dirname [info script]]/launch.tcl
launch openroad [info script]
set arguments [options "outline.tcl -placed SLICE_PLACED.odb -slice SLICE_FINAL.odb -top TOP.odb \[-block rob_slice\]\
 \[-utilization 56\] \[-tolerance 2\] \[-aspect 1.5\] \[-channel 10\]" \
  {-placed - -slice - -top - -block rob_slice -utilization 56.0 -tolerance 2.0 -aspect 1.5 -channel 10.0}]

set failed 0
proc verdict {passed message} {
  puts "outline [expr {$passed ? "PASS" : "FAIL"}] $message"
  if {!$passed} {
    set ::failed 1
  }
}

proc load {path} {
  set database [odb::dbDatabase_create]
  odb::read_db $database [need_file outline $path]
  return [[$database getChip] getBlock]
}

proc um {block value} {
  return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

# Cells, taps and macros over the core; fillers and decaps stay out
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(FILLER|DECAP)} [$master getName]]} {
      set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[um $block [$core dx]] * [um $block [$core dy]]}]
  return [list [expr {100.0 * $used / $core_area}] $used $core_area]
}

# SLICE UTILIZATION
# The outline is fixed from the placed netlist, so only the placed figure is judged. The routed
# figure also counts the clock tree and the repairs after placement, and is reported beside it.
set placed [dict get $arguments -placed]
lassign [utilization [load $placed]] utilization used core_area
set target [dict get $arguments -utilization]
set tolerance [dict get $arguments -tolerance]
verdict [expr {abs($utilization - $target) <= $tolerance}] \
  [format "slice utilization %.2f%% placed (%.0f of %.0f um2 of core in %s), target %.1f%% +- %.1f" \
    $utilization $used $core_area [file tail $placed] $target $tolerance]

set final [dict get $arguments -slice]
set block [load $final]
lassign [utilization $block] routed used core_area
puts [format "outline INFO slice utilization %.2f%% in %s (%.0f of %.0f um2 of core), not judged" \
  $routed [file tail $final] $used $core_area]

# SLICE OUTLINE
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - [dict get $arguments -aspect]) <= 0.005}] \
  [format "slice outline %.3f x %.3f um, aspect %.4f, target %s" \
    [um $block [$die dx]] [um $block [$die dy]] $aspect [dict get $arguments -aspect]]

# TOP CHANNELS
# A channel is the gap between two copies of the slice that sit side by side in one row
set block [load [dict get $arguments -top]]
set copies {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq [dict get $arguments -block]} {
    lappend copies $inst
  }
}
if {[llength $copies] < 2} {
  puts "outline FAIL cannot run: [llength $copies] copies of [dict get $arguments -block] in the top"
  exit 2
}

set limit [dict get $arguments -channel]
set widest 0.0
foreach inst $copies {
  set box [$inst getBBox]
  set nearest ""
  foreach other $copies {
    set neighbour [$other getBBox]
    if {$other eq $inst || [$neighbour yMax] <= [$box yMin] || [$neighbour yMin] >= [$box yMax]} {
      continue
    }
    set gap [um $block [expr {max([$neighbour xMin] - [$box xMax], [$box xMin] - [$neighbour xMax])}]]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} {
      set nearest [list $gap [$other getName]]
    }
  }
  if {$nearest eq ""} {
    verdict 0 "[$inst getName] has no neighbour in its row"
    continue
  }
  lassign $nearest gap neighbour
  set widest [expr {max($widest, $gap)}]
  verdict [expr {$gap >= 0 && $gap <= $limit}] \
    [format "channel %.3f um between %s and %s, limit %.1f um" $gap [$inst getName] $neighbour $limit]
}

puts [format "outline: %s slice utilization %.2f%% placed (%.2f%% in %s, not judged), aspect %.4f, widest channel %.3f um" \
  [expr {$failed ? "FAIL" : "PASS"}] $utilization $routed [file tail $final] $aspect $widest]
exit $failed
