source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# PIN LANDING
# A north or south pin reaches the spine by a straight M7 run over a slice, where no layer runs
# east and west. The cell on its net is moved into the spine's outer rows under the pin, so that
# the global router has no reason to turn the run sideways over the slice.
set site [expr {round($site_width * $dbu)}]
set row [expr {round($row_height * $dbu)}]
set landing_depth [expr {round(12.0 * $dbu)}]

# Free row segments between the fixed tap cells
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}
set segments {}
foreach spine_row [$block getRows] {
  set box [$spine_row getBBox]
  set y [$box yMin]
  set left [$box xMin]
  set taken [expr {[dict exists $fixed $y] ? [lsort -integer -index 0 [dict get $fixed $y]] : {}}]
  foreach span [concat $taken [list [list [$box xMax] [$box xMax]]]] {
    lassign $span start end
    if {$end < [$box xMin] || $start > [$box xMax]} continue
    if {$start > $left && $start <= [$box xMax]} { lappend segments [list $y $left $start [$spine_row getOrient]] }
    if {$end > $left} { set left $end }
  }
}
set landed {}
foreach edge {north south} {
  set cells {}
  foreach bterm [$block getBTerms] {
    set pin [lindex [$bterm getBPins] 0]
    set box [$pin getBBox]
    if {$edge eq "north" && [$box yMax] < [[$block getDieArea] yMax]} continue
    if {$edge eq "south" && [$box yMin] > 0} continue
    set iterms [[$bterm getNet] getITerms]
    if {[llength $iterms] != 1} {
      utl::error FLW 970 "landing: [$bterm getName] drives or is driven by [llength $iterms] cells, not one"
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    set center [expr {([$box xMin] + [$box xMax]) / 2}]

    # The cell's own pin, not its middle, goes under the pin's M7 track
    $inst setOrient R0
    set cell_pin [$iterm getBBox]
    set offset [expr {([$cell_pin xMin] + [$cell_pin xMax]) / 2 - [lindex [$inst getLocation] 0]}]
    lappend cells [list $center $inst $offset]
  }

  # Row segments within the landing depth, nearest the spine's edge first
  if {$edge eq "north"} {
    set limit [expr {round($::spine_top * $dbu) - $landing_depth}]
    set rows [lsort -integer -decreasing -index 0 $segments]
    set rows [lmap segment $rows { expr {[lindex $segment 0] >= $limit && [lindex $segment 0] < round($::spine_top * $dbu) ? $segment : [continue]} }]
  } else {
    set limit [expr {round($::spine_bottom * $dbu) + $landing_depth}]
    set rows [lsort -integer -increasing -index 0 $segments]
    set rows [lmap segment $rows { expr {[lindex $segment 0] < $limit && [lindex $segment 0] >= round($::spine_bottom * $dbu) ? $segment : [continue]} }]
  }
  set ends [lrepeat [llength $rows] -1]

  # Each cell takes the nearest free place, where a row further in costs as much as 50 nm of
  # sideways shift. A cell beside its pin's track made the router step the run sideways on M6
  # just inside the die's edge, over the slice, where M6 is the slice's own.
  # The cells' pins also keep the order of their pins along the edge, each at least a site right
  # of the one before. Where a tap column made a cell step aside, it stood level with its
  # neighbour's cell, and the two runs crossed under their pins.
  set shifts {}
  set last_pin -1000000
  foreach entry [lsort -integer -index 0 $cells] {
    lassign $entry center inst offset
    set width [[$inst getMaster] getWidth]
    set wanted [expr {round(($center - $offset) / double($site)) * $site}]
    set first [expr {int(ceil(($last_pin + $site - $offset) / double($site))) * $site}]
    set best {}
    foreach segment $rows index [lsearch -all $rows *] {
      lassign $segment y left right orientation
      set low [expr {max($left, [lindex $ends $index], $first)}]
      if {$low + $width > $right} continue
      set x [expr {min(max($wanted, $low), $right - $width)}]
      if {$x < $first} continue
      set cost [expr {20 * abs($x - $wanted) + abs($y - [lindex $rows 0 0]) / $row * $dbu}]
      if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index $x $y $orientation] }
    }
    if {$best eq ""} {
      utl::error FLW 971 "landing: no room within 12 um of the spine's $edge edge for [$inst getName]"
    }
    lassign $best cost index x y orientation
    $inst setOrient $orientation
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lset ends $index [expr {$x + $width}]
    set last_pin [expr {$x + $offset}]
    lappend landed $inst
    lappend shifts [expr {abs($x - $wanted) / double($dbu)}]
  }
  utl::info FLW 973 [format "landing: %s edge, %d cells, largest shift %.2f um, %d shifted over 1 um" $edge \
    [llength $shifts] [tcl::mathfunc::max {*}$shifts] [llength [lmap shift $shifts { expr {$shift > 1.0 ? $shift : [continue]} }]]]
}
utl::info FLW 972 "landing: [llength $landed] pin cells under their north and south pins"

# The other cells make way
detailed_placement
foreach inst $landed { $inst setPlacementStatus PLACED }
check_placement -verbose
