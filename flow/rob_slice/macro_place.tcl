# MACRO PLACEMENT
# The four color banks line the north edge side by side, turned so that their pin edge faces
# south into the head logic. The two field macros stand on the short edges below the bank row,
# pin edge inward. Every macro sits on the core's row grid, so the keep-outs cut whole rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [$site getWidth]
set row_height [$site getHeight]
set keepout [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]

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

# Puts the lower left corner of the turned outline at x, y
proc place_at {inst x y orientation} {
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# COLOR BANKS
set bank_master [[lindex $banks 0] getMaster]
set bank_width [$bank_master getHeight]
set bank_height [$bank_master getWidth]
set x [expr {[$core xMin] + (([$core dx] - [llength $banks] * $bank_width) / 2 / $site_width) * $site_width}]
set y [expr {[$core yMin] + (([$core dy] - $bank_height) / $row_height) * $row_height}]
foreach bank $banks {
  place_at $bank $x $y R90
  incr x $bank_width
}
set bank_row_bottom $y

# FIELD MACROS
set field_master [[lindex $fields 0] getMaster]
set field_width [$field_master getWidth]
set field_height [$field_master getHeight]
set y [expr {[$core yMin] + (($bank_row_bottom - [$core yMin] - 2 * $keepout - $field_height) / $row_height) * $row_height}]
place_at [lindex $fields 0] [$core xMin] $y MY
set x [expr {[$core xMin] + (([$core dx] - $field_width) / $site_width) * $site_width}]
place_at [lindex $fields 1] $x $y R0
