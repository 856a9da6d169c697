# SRAM CLOCK PINS ON THE REGISTER TREE
# Each SRAM clock pin joins the nearest leaf net of the ungated register tree that grew from
# its own clock net, so the SRAM sees the clock when its neighbouring registers do.
proc leaf_nets_below {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^BUF} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[$master findMTerm SI] ne "NULL" || [regexp {^DFF} [$master getName]]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  set box [[lindex [[lindex [$net getBTerms] 0] getBPins] 0] getBBox]
  return [list [$box xMin] [$box yMin]]
}

# Where ::macro_clock_buffer names a buffer, the macro's clock pin gets a buffer of its own beside
# it, driven from the net above the chosen leaf, so that it stands level with the leaf's buffer.
# On the leaf itself, an attribute table's clock pin (25 fF) and its 40 um of wire gave the
# leaf's registers 95 ps of clock slew at TT, against 60. Returns 0 where the leaf is not driven
# by a buffer, and the pin then joins the leaf.
proc macro_clock_buffer {iterm leaf} {
  set block [ord::get_db_block]
  set driver ""
  foreach candidate [$leaf getITerms] {
    if {[$candidate isOutputSignal]} { set driver [$candidate getInst] }
  }
  if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    return 0
  }
  set parent ""
  foreach input [$driver getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set parent [$input getNet] }
  }
  if {$parent eq ""} {
    return 0
  }
  set macro [$iterm getInst]
  set master [[ord::get_db] findMaster $::macro_clock_buffer]
  if {$master eq "NULL"} {
    utl::error FLW 956 "clock: no cell $::macro_clock_buffer for the macro clock buffers"
  }
  set name "[string map {. _ \\ {} \[ _ \] _} [$macro getName]]_clkbuf"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  # Beside the pin, on the side that faces away from the macro; the legalizer finds the row
  set pin [$iterm getBBox]
  set macro_box [$macro getBBox]
  set x [expr {[$pin xMin] <= [$macro_box xMin] ? [$pin xMin] - [$master getWidth] - 500 : [$pin xMax] + 500}]
  $buffer setLocation $x [$pin yMin]
  $buffer setPlacementStatus PLACED
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    if {[$mterm getIoType] eq "INPUT"} {
      [$buffer findITerm [$mterm getName]] connect $parent
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      [$buffer findITerm [$mterm getName]] connect $net
    }
  }
  $iterm connect $net
  utl::info FLW 957 "clock: [$macro getName] on its own $::macro_clock_buffer from [$parent getName], level with [$leaf getName]"
  return 1
}

# Where ::macro_clock_own_leaf is set, each macro takes a leaf of its own, the nearest to its clock
# pin. Two SRAMs whose pins face each other across one channel otherwise share a leaf.
set taken {}
foreach entry $::macro_clock_pins {
  lassign $entry iterm root
  set box [[$iterm getInst] getBBox]
  if {[info exists ::macro_clock_own_leaf]} {
    set box [$iterm getBBox]
  }
  set best ""
  foreach leaf [leaf_nets_below $root] {
    if {[info exists ::macro_clock_own_leaf] && $leaf in $taken} {
      continue
    }
    lassign [net_driver_location $leaf] x y
    set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $leaf]
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "clock: no register leaf below [$root getName] for [[$iterm getInst] getName]"
  }
  set leaf [lindex $best 1]
  lappend taken $leaf
  if {[info exists ::macro_clock_buffer] && [macro_clock_buffer $iterm $leaf]} {
    continue
  }
  $iterm connect $leaf
  utl::info FLW 953 "clock: [[$iterm getInst] getName] on [$leaf getName]"
}

# LEVEL'S OWN CLOCK BALANCING
if {[info exists ::clock_balance_script]} {
  source $::clock_balance_script
}

# PORT BUDGETS AGAINST THE BUILT TREE
set ::clock_tree_built 1
source $::env(ROB_SDC_FILE)
estimate_parasitics -placement

# TIMING REPAIR
# The platform bars the HB delay cells together with its weak multi-input cells, which crowd the
# lower layers. A delay cell has two pins and gives an SRAM input its hold in fewer cells.
set delay_cells [get_lib_cells HB*xp67_ASAP7_75t_*]
if {[llength $delay_cells] == 0} {
  utl::error FLW 955 "repair: no HB delay cells in the libraries"
}
unset_dont_use $delay_cells
if {[info exists ::repair_by_mode]} {
  repair_by_mode
} else {
  repair_timing_helper
}
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
global_connect
