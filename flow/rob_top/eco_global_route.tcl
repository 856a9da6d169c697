# ROUTING LAYERS
# As for global routing. The routed database already holds the obstructions over the slices.
set_routing_layers -signal M2-M8
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M8 1.0
set_global_routing_layer_adjustment M7 0.0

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
utl::info FLW 992 "eco: $kept north and south pin nets and their cells kept as routed"
