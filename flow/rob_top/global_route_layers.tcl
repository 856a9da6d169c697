source [file join [file dirname [info script]] routing_layers.tcl]

# PLAIN CHANNELS AND EDGES
# Below M7 only the spine is open. Routes that came down a channel on the lower layers had to run
# sideways over the slices to reach their pins, and the half-micrometre strip that the slices'
# obstructions leave along the north and south edges served the global router as a sideways lane
# for whole pin runs, far over its capacity.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set die_right [[$block getDieArea] xMax]
foreach span [list [list 0 [expr {round($::spine_bottom * $dbu)}]] \
                   [list [expr {round($::spine_top * $dbu)}] [[$block getDieArea] yMax]]] {
  lassign $span low high
  foreach layer {M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] 0 $low $die_right $high
  }
}

# PIN RUNS
# The router holds back more than half of the M7 tracks over a slice and turned the north and south
# pin runs sideways into tiles with no east-west layer at all. Their nets are left out of global
# routing as special nets, and pin_guides.tcl gives them straight guides after it.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] < [$die yMax] && [$box yMin] > 0} continue
  [$bterm getNet] setSpecial
}

# CLOCK RULES
# Under congestion the router takes the tree's double-spacing rule off one clock net at a time and
# starts its iterations again, which did not end. The top's clock nets are routed on plain rules.
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
