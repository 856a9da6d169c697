source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]

# SLICES
# North row upright with ports on the south edge, south row mirrored so that its ports face north
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rob_slice"} continue
  if {![regexp {u_slice([0-3])$} [$inst getName] -> view]} {
    error "rob_slice instance [$inst getName] is not one of u_slice0..3"
  }
  set x [expr {($view % 2) * $::east_x}]
  if {$view < 2} {
    place_macro -macro_name [$inst getName] -location [list $x $::spine_top] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $::edge_margin] -orientation MX
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMax] > [[$block getDieArea] xMax] || [$box yMax] > [[$block getDieArea] yMax]} {
    error "[$inst getName] reaches outside the die"
  }
}

# ATTRIBUTE SRAMS
# The middle of the spine belongs to the two crossbars, whose holding and skid registers must sit
# together, so the tables go to the ends. The two tables of a half face each other across a channel
# that holds their address and read registers, and a strip at each end of the spine keeps the
# allocation input (west) and the register block and TAP (east) beside their pins.
set tables {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} { lappend tables [$inst getName] }
}
set tables [lsort -dictionary $tables]
if {[llength $tables] != 4} { error "expected four fakeram_256x64 attribute tables, found [llength $tables]" }

set pin_channel 12.0
set pair_width [expr {2 * $::sram_width + $pin_channel}]
set sram_y [expr {$::middle_y - $::sram_height / 2.0}]
set end_strip 12.0
set west_left $end_strip
set east_left [expr {$::die_width - $end_strip - $pair_width}]
set inner_offset [expr {$::sram_width + $pin_channel}]

# Views 0 and 1 take the outer places, views 2 and 3 the inner ones, mirrored about the middle
set places [list \
  [list $west_left MY] \
  [list [expr {$east_left + $inner_offset}] R0] \
  [list [expr {$west_left + $inner_offset}] R0] \
  [list $east_left MY]]
foreach name $tables place $places {
  lassign $place x orientation
  place_macro -macro_name $name -location [list $x $sram_y] -orientation $orientation
  [$block findInst $name] setPlacementStatus FIRM
}

# PLAIN CHANNELS
# Only the spine keeps rows. A cell in a channel between two slices would leave its nets to turn
# over a slice, where only M7 runs north and south.
set dbu [$block getDbUnitsPerMicron]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($::spine_bottom * $dbu) || [$box yMin] >= round($::spine_top * $dbu)} { odb::dbRow_destroy $row }
}
