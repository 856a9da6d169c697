# CLOCK LEAF BUFFERS AMONG THEIR SINKS
# A leaf buffer of the tree can end up far from the registers that it clocks. At a4975b3 one leaf
# of a blend port's gated clock stood 26 um west of its 14 registers, and its 87 um of wire, a
# third of it on M3, gave them 68.6 ps of clock slew at TT against 60. Each leaf buffer that
# stands more than 10 um from the middle of its sinks' clock pins is moved there, and the
# legalizer finds its row. This runs before the repair after the tree, which then sees the moved
# leaves.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set limit [expr {10 * $dbu}]
set moved 0
set farthest 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver ""
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      continue
    }
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {$driver eq "" || ![llength $xs] || ![regexp {^BUF} [[$driver getMaster] getName]]} continue
  if {[$driver isFixed]} continue
  # Only a leaf: every sink is a register, a clock gate or a macro, never another buffer
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} { set leaf 0 }
  }
  if {!$leaf} continue
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  lassign [$driver getLocation] dx dy
  set master [$driver getMaster]
  set distance [expr {abs($dx + [$master getWidth] / 2 - $x) + abs($dy + [$master getHeight] / 2 - $y)}]
  if {$distance <= $limit} continue
  set farthest [expr {max($farthest, $distance)}]
  $driver setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  incr moved
}
utl::info FLW 968 [format "clock: %d leaf buffers moved among their sinks, the farthest from %.1f um" \
  $moved [expr {$farthest / double($dbu)}]]
if {$moved} {
  detailed_placement
  check_placement -verbose
}
