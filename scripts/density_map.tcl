# usage: DENSITY_DB=X.odb [DENSITY_BIN=5] openroad -no_init -no_splash -exit scripts/density_map.tcl
# Prints the cell area of each bin as a percentage of the bin, north row first, and the hold buffers per bin
read_db $::env(DENSITY_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set bin [expr {round([expr {[info exists ::env(DENSITY_BIN)] ? $::env(DENSITY_BIN) : 5}] * $dbu)}]

# BINS
set die [$block getDieArea]
set columns [expr {([$die dx] + $bin - 1) / $bin}]
set rows [expr {([$die dy] + $bin - 1) / $bin}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
  dict incr area $key [expr {[$master getWidth] * [$master getHeight]}]
  if {[string match hold* [$inst getName]]} {
    dict incr hold $key
  }
}

# MAPS
puts "cell area per [expr {$bin / double($dbu)}] um bin, percent"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%6.1f" [expr {$row * $bin / double($dbu)}]]
  for {set column 0} {$column < $columns} {incr column} {
    set value [expr {[dict exists $area $column,$row] ? [dict get $area $column,$row] : 0}]
    append line [format " %3d" [expr {round(100.0 * $value / $bin / $bin)}]]
  }
  puts $line
}
puts "hold buffers per bin"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "%6.1f" [expr {$row * $bin / double($dbu)}]]
  for {set column 0} {$column < $columns} {incr column} {
    append line [format " %3d" [expr {[info exists hold] && [dict exists $hold $column,$row] ? [dict get $hold $column,$row] : 0}]]
  }
  puts $line
}
