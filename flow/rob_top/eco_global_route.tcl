# The routed database already holds the obstructions over the slices
source [file join [file dirname [info script]] routing_layers.tcl]

# PIN RUNS
# The north and south pin nets and their cells keep their wires and places. Rerouted, a run would
# get no straight guide over the slices.
set block [ord::get_db_block]
set die [$block getDieArea]
# The nets into an output run's cell are held from buffering too, since the repair cannot put a
# buffer in front of a kept cell and stops with an error (RSZ-3006 on a 69 um net at 293 ps of slew,
# inside the repair's 10% slew margin).
set kept 0
set fed 0
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] < [$die yMax] && [$box yMin] > 0} continue
  set net [$bterm getNet]
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    $inst setDoNotTouch 1
    foreach input [$inst getITerms] {
      if {![$input isInputSignal] || [$input getNet] eq "NULL"} continue
      if {[[$input getNet] isDoNotTouch] || [[$input getNet] getSigType] in {POWER GROUND}} continue
      [$input getNet] setDoNotTouch 1
      incr fed
    }
  }
  incr kept
}
utl::info FLW 906 "eco: $kept north and south pin nets and their cells kept as routed, $fed nets into them held from buffering"
