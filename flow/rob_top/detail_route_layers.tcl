# ROUTING LAYERS FOR THE DETAILED ROUTER
# Signals stay on M2 to M7; M8 and M9 carry only supply
set_routing_layers -signal M2-M7

# PIN RUN TRACKS
# Over the slices the router moved aligned north pin runs one M7 track east for their whole
# length and joined them to their pins by M6 steps onto the slices' supply pins, which left 241
# shorts. Every other M7 track in the pin bands is closed from the spine to the die's edge, so
# that each run keeps its own pin's track. The straps and the tracks beside them stay as they
# are. pin_tracks_release.tcl takes these obstructions off after the route.
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set die [$block getDieArea]
set half_width [expr {[$m7 getWidth] / 2}]
set spacing [$m7 getSpacing]
set pitch [$m7 getPitchX]

set straps {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m7} continue
      lappend straps [list [$wire xMin] [$wire xMax]]
    }
  }
}
if {[llength $straps] == 0} {
  utl::error FLW 977 "pin tracks: no M7 straps found"
}

proc beside_strap {x straps reach} {
  foreach strap $straps {
    if {$x + $reach > [lindex $strap 0] && $x - $reach < [lindex $strap 1]} { return 1 }
  }
  return 0
}

set closed 0
foreach edge {north south} {
  set pin_tracks {}
  foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {($edge eq "north" && [$box yMax] == [$die yMax]) || ($edge eq "south" && [$box yMin] == [$die yMin])} {
      dict set pin_tracks [expr {([$box xMin] + [$box xMax]) / 2}] 1
    }
  }
  set xs [lsort -integer [dict keys $pin_tracks]]
  set left [expr {[lindex $xs 0] - 2 * $pitch}]
  set right [expr {[lindex $xs end] + 2 * $pitch}]
  if {$edge eq "north"} {
    set low [expr {round($::spine_top * $dbu)}]
    set high [$die yMax]
  } else {
    set low [$die yMin]
    set high [expr {round($::spine_bottom * $dbu)}]
  }
  foreach x [[$block findTrackGrid $m7] getGridX] {
    if {$x < $left || $x > $right || [dict exists $pin_tracks $x]} continue
    if {[beside_strap $x $straps [expr {$half_width + $spacing}]]} continue
    odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] $low [expr {$x + $half_width}] $high
    incr closed
  }
  utl::info FLW 978 "pin tracks: [dict size $pin_tracks] $edge pin tracks kept open"
}
utl::info FLW 979 "pin tracks: $closed M7 tracks closed in the north and south pin bands"

# PIN-ACCESS MARGINS
# The M6 obstructions of global routing covered the bands up to the die's edges. With M6 closed
# in the margins too, a north run that came up on a neighbouring pin's track stepped back to its
# own on M6 over the slice's topmost supply pins (93 markers after ten passes). The margins open
# on M6 for those steps.
set margin [expr {round($::edge_margin * $dbu)}]
set opened 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] ne "M6"} continue
  set layer [$box getTechLayer]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  if {$y2 == [$die yMax]} {
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 [expr {$y2 - $margin}]
    incr opened
  } elseif {$y1 == [$die yMin]} {
    odb::dbObstruction_destroy $obstruction
    odb::dbObstruction_create $block $layer $x1 [expr {$y1 + $margin}] $x2 $y2
    incr opened
  }
}
utl::info FLW 981 "pin tracks: M6 opened in $opened pin-access margins"
