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
# routing as special nets, and pin_guides.tcl gives them straight guides after it. The nets are
# kept out of the repair after global routing, which would route a new net of a run without its
# guide. Their cells may be resized, since the guides follow the cells' final places.
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] < [$die yMax] && [$box yMin] > 0} continue
  set net [$bterm getNet]
  $net setSpecial
  $net setDoNotTouch 1
}

# CLOCK RULES
# The tree's double-spacing rule stays on its trunks, the clock nets that span more than 100 um,
# and on every net of the clock trunk from the clk port.
# On the short gated-clock nets the router took the rule off one net at a time under congestion
# and started its iterations again, which did not end.
set trunks 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} { lappend xs $x; lappend ys $y }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set span [expr {[llength $xs] ? ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu) : 0}]
  if {$span > 100 || [string match clk_trunk_* [$net getName]]} {
    incr trunks
  } else {
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 975 "clock: double-spacing rule kept on $trunks trunk nets"
