source $::env(ROB_COMMON_DIR)/scan_flops.tcl

# SYNTHESIZED AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set scan_area 0.0
foreach candidate [scan_candidates] {
  lassign $candidate inst scan_master
  set master [$inst getMaster]
  set scan_area [expr {$scan_area + double([$scan_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# OUTLINE
# Width and height of the die are whole multiples of 1.5 and 1 times two rows, so that a
# 3:2 outline lands on the site grid. Taps are counted as the platform's tap cell step places them: an
# end cap at each row end and, from its checkerboard, about one tap per 100 um of row.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set aspect $::env(OUTLINE_ASPECT)
set target [expr {$::env(OUTLINE_UTILIZATION) / 100.0}]
set step_height [expr {2 * $row_height}]
set step_width [expr {$aspect * $step_height}]
if {abs($step_width / $site_width - round($step_width / $site_width)) > 1e-6} {
  utl::error FLW 901 "outline: aspect $aspect puts the width off the site grid"
}

# The core keeps two rows and ten sites clear of the die edge, so that the outer rails and
# their vias stay inside the outline.
set margin [expr {2 * $row_height}]
set best {}
set tap_total 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set needed [expr {($cell_area + $scan_area + $macro_area + $tap_total) / $target}]
  set steps [expr {int(sqrt($needed / ($step_width * $step_height)))}]
  set best {}
  foreach candidate [list $steps [expr {$steps + 1}] [expr {$steps + 2}]] {
    set width [expr {$candidate * $step_width}]
    set height [expr {$candidate * $step_height}]
    set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
    set error [expr {abs($needed - $core_area)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $width $height $core_area]
    }
  }
  lassign $best error width height core_area
  set rows [expr {int(round(($height - 2 * $margin) / $row_height))}]
  set tap_total [expr {$rows * (2 + ($width - 2 * $margin) / 100.0) * $tap_area}]
}

set utilization [expr {100.0 * ($cell_area + $scan_area + $macro_area + $tap_total) / $core_area}]
utl::info FLW 902 [format "outline: cells %.1f um2, scan %.1f, macros %.1f, taps %.1f (estimate)" \
  $cell_area $scan_area $macro_area $tap_total]
utl::info FLW 903 [format "outline: die %.3f x %.3f um, core utilization %.2f%% against %.1f%%" \
  $width $height $utilization $::env(OUTLINE_UTILIZATION)]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
