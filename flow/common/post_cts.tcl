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
  $iterm connect [lindex $best 1]
  lappend taken [lindex $best 1]
  utl::info FLW 953 "clock: [[$iterm getInst] getName] on [[lindex $best 1] getName]"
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
