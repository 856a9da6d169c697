set block [ord::get_db_block]

# STRAIGHT GUIDES FOR THE NORTH AND SOUTH PIN RUNS
# Each pin net joins one cell that stands under its pin in the spine. Its guide is one M7 column
# from the pin down to that cell's tile, a short east-west step inside the spine where the cell
# stands aside, and the via stack. The nets were special during global routing and become signal
# nets again here.
set grid [$block getGCellGrid]
set tile [expr {[lindex [$grid getGridX] 1] - [lindex [$grid getGridX] 0]}]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set die [$block getDieArea]
proc tile_box {left bottom right top} {
  upvar tile tile die die columns columns rows rows
  set x_max [expr {$right == $columns - 1 ? [$die xMax] : ($right + 1) * $tile}]
  set y_max [expr {$top == $rows - 1 ? [$die yMax] : ($top + 1) * $tile}]
  return [list [expr {$left * $tile}] [expr {$bottom * $tile}] $x_max $y_max]
}

set guides [dict create]
foreach bterm [$block getBTerms] {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] < [$die yMax] && [$box yMin] > 0} continue
  set net [$bterm getNet]
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} {
    utl::error FLW 974 "guides: pin net [$net getName] has [llength $iterms] cell pins, not one"
  }
  set pin_column [expr {min(([$box xMin] + [$box xMax]) / 2 / $tile, $columns - 1)}]
  set pin_row [expr {[$box yMin] > 0 ? $rows - 1 : 0}]
  set cell_box [[lindex $iterms 0] getBBox]
  set cell_column [expr {([$cell_box xMin] + [$cell_box xMax]) / 2 / $tile}]
  set cell_row [expr {([$cell_box yMin] + [$cell_box yMax]) / 2 / $tile}]

  set lines {}
  lappend lines [list {*}[tile_box $pin_column [expr {min($pin_row, $cell_row)}] $pin_column [expr {max($pin_row, $cell_row)}]] M7]
  set step [tile_box [expr {min($pin_column, $cell_column)}] $cell_row [expr {max($pin_column, $cell_column)}] $cell_row]
  foreach layer {M6 M5 M4 M3 M2 M1} {
    lappend lines [list {*}$step $layer]
  }
  dict set guides [$net getName] $lines
}

# Add those nets to the router's guide file and read it back
file copy -force $::env(RESULTS_DIR)/route.guide $::env(RESULTS_DIR)/route_pins.guide
set target [open $::env(RESULTS_DIR)/route_pins.guide a]
dict for {name lines} $guides {
  puts $target $name
  puts $target "("
  foreach guide $lines { puts $target [join $guide " "] }
  puts $target ")"
  [$block findNet $name] clearSpecial
}
close $target
read_guides $::env(RESULTS_DIR)/route_pins.guide
utl::info FLW 976 "guides: [dict size $guides] north and south pin nets on straight M7 runs"

# Along each edge the pin cells' pins keep the order of the pins, and none stands far from its
# pin. A cell level with or past its neighbour's makes the two runs cross on M7 just under their
# pins, which no router pass mended (7 shorts at a881073). The database is kept for a look.
set dbu [$block getDbUnitsPerMicron]
set off {}
foreach edge {north south} {
  set order {}
  foreach bterm [$block getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {$edge eq "north" ? [$box yMax] < [$die yMax] : [$box yMin] > 0} continue
    set cell_pin [[lindex [[$bterm getNet] getITerms] 0] getBBox]
    lappend order [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$cell_pin xMin] + [$cell_pin xMax]) / 2}] [$bterm getName]]
  }
  set previous {}
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry pin_x cell_x name
    if {abs($cell_x - $pin_x) > $dbu} {
      lappend off "$name [expr {($cell_x - $pin_x) / double($dbu)}] um from its pin"
    }
    if {[llength $previous] && $cell_x <= [lindex $previous 1]} {
      lappend off "$name at [expr {$cell_x / double($dbu)}] um, not right of [lindex $previous 2] at [expr {[lindex $previous 1] / double($dbu)}] um"
    }
    set previous $entry
  }
}
foreach line $off {
  utl::warn FLW 959 "guides: pin cell of $line"
}
if {[llength $off]} {
  write_db $::env(RESULTS_DIR)/5_1_grt_pin_cells_off.odb
  utl::error FLW 966 "guides: [llength $off] north and south pin cells out of their pins' order or far from them"
}
