# The routed database already holds the obstructions over the slices
source [file join [file dirname [info script]] routing_layers.tcl]

# PIN RUNS
# The north and south pin nets and their cells keep their wires and places. Rerouted, a run would
# get no straight guide over the slices.
set block [ord::get_db_block]
set die [$block getDieArea]
set kept 0
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] < [$die yMax] && [$box yMin] > 0} continue
  set net [$bterm getNet]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] { [$iterm getInst] setDoNotTouch 1 }
  incr kept
}
utl::info FLW 906 "eco: $kept north and south pin nets and their cells kept as routed"
