# CLOCK TRUNK
# The tree builder balanced the top's registers against the slices' timing views, whose clock-tree
# paths (182.6 and 260.2 ps at SS) fall short of the slice's measured insertion, and it reached the
# four clk pins some 50 ps apart. The clk port now drives a trunk of placed buffers instead: a port
# buffer, a repeater, and a root midway between the four clk pins. The root drives an H of equal
# branches to the pins. Beside it the repeater also drives the feed buffer from which the builder
# grows the top's own tree (CTS_ARGS names the feed's net). clock_balance.tcl sets the top's registers against the slices'
# after the tree is built.
set trunk_cell BUFx16f_ASAP7_75t_L
set branch_cell BUFx12_ASAP7_75t_L

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      [$inst findITerm [$mterm getName]] connect $input
    } else {
      [$inst findITerm [$mterm getName]] connect $net
    }
  }
  return $net
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set port_net [$block findNet clk]
set bterm [$block findBTerm clk]

# SINKS OFF THE PORT
set top_sinks {}
set slice_pins {}
foreach iterm [$port_net getITerms] {
  if {[[[$iterm getInst] getMaster] getName] eq "rob_slice"} {
    lappend slice_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
  $iterm disconnect
}
if {[llength $slice_pins] != 4} {
  utl::error FLW 980 "clock: [llength $slice_pins] slice clk pins on the clk net, not 4"
}

# PORT TO ROOT
# The port is on the west edge at the spine's height, so the trunk runs along the spine's middle
set xs {}
set ys {}
foreach iterm $slice_pins {
  lassign [pin_centre $iterm] x y
  lappend xs $x
  lappend ys $y
}
set west_x [tcl::mathfunc::min {*}$xs]
set east_x [tcl::mathfunc::max {*}$xs]
set root_x [expr {($west_x + $east_x) / 2}]
set root_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
set port_box [$bterm getBBox]
set port_x [expr {max([$port_box xMax], [[$block getCoreArea] xMin]) + 2 * $dbu}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]

set trunk [$db findMaster $trunk_cell]
set branch [$db findMaster $branch_cell]
set net [trunk_buffer clk_trunk_port $trunk $port_x $port_y $port_net]
set repeater_net [trunk_buffer clk_trunk_repeater $trunk [expr {($port_x + $root_x) / 2}] $root_y $net]
set root_net [trunk_buffer clk_trunk_root $trunk $root_x $root_y $repeater_net]

# BRANCHES
# A tap level with each pair of clk pins drives the two, north and south of the spine
foreach side {west east} x [list $west_x $east_x] {
  set tap_net [trunk_buffer clk_trunk_$side $branch $x $root_y $root_net]
  foreach iterm $slice_pins {
    if {abs([lindex [pin_centre $iterm] 0] - $x) < $dbu} {
      $iterm connect $tap_net
    }
  }
}

# FEED OF THE TOP'S TREE
# Beside the root and level with it, since the top's tree is deeper than the slice's
set feed_net [trunk_buffer clk_trunk_top $branch $root_x [expr {$root_y + 2 * $dbu}] $repeater_net]
foreach iterm $top_sinks {
  $iterm connect $feed_net
}
utl::info FLW 979 [format "clock: trunk root at (%.1f, %.1f) um, %d top sinks on %s" \
  [expr {$root_x / double($dbu)}] [expr {$root_y / double($dbu)}] [llength $top_sinks] [$feed_net getName]]

# BUILDER'S NETS
# Named nets are all that the builder takes, so the gated clocks below the feed are named too
set clock_nets [list [$feed_net getName] rp_clk tck]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} { lappend clock_nets [$gated getName] }
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $clock_nets " "]]
