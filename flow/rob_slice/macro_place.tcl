# MACRO PLACEMENT
# The SRAMs stand upright in two columns on the short edges, each a stack of two color banks
# and one field macro, with their pin edges facing the logic between the columns. A macro's
# pins are all on one side, on M4 under an M4 obstruction, so a bank turned to face south
# has pins that the router cannot reach: each stays upright and is only mirrored.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  dict set macros [[$inst getMaster] getName] [$inst getName] $inst
}
set banks {}
set fields {}
if {[dict exists $macros fakeram7_128x64]} {
  set banks [lmap name [lsort -dictionary [dict keys [dict get $macros fakeram7_128x64]]] {$block findInst $name}]
}
if {[dict exists $macros fakeram7_256x34]} {
  set fields [lmap name [lsort -dictionary [dict keys [dict get $macros fakeram7_256x34]]] {$block findInst $name}]
}
if {[llength $banks] != 4 || [llength $fields] != 2} {
  utl::error FLW 931 "macros: expected 4 color banks and 2 field macros, found [llength $banks] and [llength $fields]"
}

# Puts the lower left corner of the outline at x, y, then moves it down and left by less than
# a track, so that the pins sit on the tracks of their layer and of the layer above, where the
# router looks for access points
proc place_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]

  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      break
    }
  }
  set pin [$iterm getBBox]
  set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set above [$tech findRoutingLayer [expr {[$layer getRoutingLevel] + 1}]]
  set shift {}
  set pitches {}
  foreach grid_layer [list $layer $above] {
    set grid [$block findTrackGrid $grid_layer]
    if {[$grid_layer getDirection] eq "HORIZONTAL"} {
      set tracks [$grid getGridY]
      set center [expr {([$pin yMin] + [$pin yMax]) / 2}]
      set axis y
    } else {
      set tracks [$grid getGridX]
      set center [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set axis x
    }
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    dict set shift $axis [expr {-(($center - [lindex $tracks 0]) % $pitch)}]
    dict set pitches $axis $pitch
  }
  lassign [$inst getLocation] location_x location_y
  $inst setLocation [expr {$location_x + [dict get $shift x]}] [expr {$location_y + [dict get $shift y]}]

  # A macro on the core's west or south edge moves one track the other way instead
  set core [$block getCoreArea]
  set box [$inst getBBox]
  lassign [$inst getLocation] location_x location_y
  if {[$box xMin] < [$core xMin]} {
    set location_x [expr {$location_x + [dict get $pitches x]}]
  }
  if {[$box yMin] < [$core yMin]} {
    set location_y [expr {$location_y + [dict get $pitches y]}]
  }
  $inst setLocation $location_x $location_y
  $inst setPlacementStatus FIRM
}

# COLUMNS
# Each column is centered on the core's height, so the gaps above and below it stay inside
# the keep-out and no short rows are left beside a macro. Stacked macros stand four M4 tracks
# apart: abutted, the wire leaving the lowest pin of the upper one broke M4 spacing to the
# lower one's obstruction, which no router pass could mend.
proc place_column {macros side} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set m4_tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
  set gap [expr {4 * ([lindex $m4_tracks 1] - [lindex $m4_tracks 0])}]
  set height [expr {([llength $macros] - 1) * $gap}]
  foreach macro $macros {
    incr height [[$macro getMaster] getHeight]
  }
  if {$height > [$core dy]} {
    utl::error FLW 932 "macros: a column of [expr {$height / 1000.0}] um does not fit the core's height"
  }
  set y [expr {[$core yMin] + ([$core dy] - $height) / 2}]
  foreach macro $macros {
    if {$side eq "west"} {
      place_at $macro [$core xMin] $y MY
    } else {
      place_at $macro [expr {[$core xMax] - [[$macro getMaster] getWidth]}] $y R0
    }
    set y [expr {[lindex [$macro getLocation] 1] + [[$macro getMaster] getHeight] + $gap}]
  }
}

place_column [list [lindex $banks 0] [lindex $banks 1] [lindex $fields 0]] west
place_column [list [lindex $banks 2] [lindex $banks 3] [lindex $fields 1]] east

# HOLD BUFFER BANDS
# Every SRAM input needs about 50 ps of hold at each corner, and the repair puts its buffers
# next to the pins. Placed logic filled that space to 97%, and the detailed router could not
# finish there. A soft blockage in front of each pin edge keeps the logic out during
# placement, and the tree step removes it. The hold buffers still land beside their drivers,
# so the band mainly moves the densest bins away from the pin edges.
proc hold_band {macro depth} {
  set block [ord::get_db_block]
  set keepout [expr {round($::env(MACRO_KEEPOUT) * [$block getDbUnitsPerMicron])}]
  set width [expr {round($depth * [$block getDbUnitsPerMicron])}]
  set box [$macro getBBox]
  if {[$macro getOrient] eq "MY"} {
    set x1 [expr {[$box xMax] + $keepout}]
    set x2 [expr {$x1 + $width}]
  } else {
    set x2 [expr {[$box xMin] - $keepout}]
    set x1 [expr {$x2 - $width}]
  }
  set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
  $blockage setSoft
}

foreach bank $banks {
  hold_band $bank 4.0
}
foreach field $fields {
  hold_band $field 2.5
}
