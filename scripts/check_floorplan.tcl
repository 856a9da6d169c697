# Utilization must be within this many points of the target at the floorplan, and within the
# specification's band once placed
set UTILIZATION_TOLERANCE 1.0
set PLACED_UTILIZATION_TOLERANCE 2.0
# The longest chain of a clock may hold this many percent more flops than the shortest
set CHAIN_BALANCE_LIMIT 5.0
set SLVT_SHARE_LIMIT 25.0

source [file dirname [info script]]/../flow/common/scan_flops.tcl

set failures {}
proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc pass {message} {
  puts "ok   $message"
}

# FLOW SETTINGS
# Each 'export NAME = VALUE' or 'NAME := VALUE' line, with $(NAME) taken from earlier lines
set settings {}
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {![regexp {^\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
    continue
  }
  while {[regexp {\$\(([A-Z_0-9]+)\)} $value -> reference]} {
    set known [expr {[dict exists $settings $reference] ? [dict get $settings $reference] : ""}]
    set value [string map [list "\$($reference)" $known] $value]
  }
  dict set settings $name $value
}
close $config
foreach name {OUTLINE_UTILIZATION OUTLINE_ASPECT MACRO_KEEPOUT PIN_SIDES IO_PLACER_H IO_PLACER_V
              MAX_ROUTING_LAYER SCAN_CLOCKS SCAN_CHAINS SCAN_IN_PORT SCAN_OUT_PORT} {
  if {![dict exists $settings $name]} {
    puts "FAIL $::env(CHECK_CONFIG) sets no $name"
    exit 2
  }
}
set top_layer $::env(CHECK_TOP_LAYER)

proc area_um2 {master dbu} {
  return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc utilization {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *FILLER* $name] && ![string match *DECAP* $name]} {
      set used [expr {$used + [area_um2 [$inst getMaster] $dbu]}]
    }
  }
  return [expr {100.0 * $used / ([$core dx] / double($dbu) * [$core dy] / double($dbu))}]
}

# UTILIZATION AT THE FLOORPLAN
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $::env(CHECK_FLOORPLAN)
set block [[$floorplan getChip] getBlock]
set target [dict get $settings OUTLINE_UTILIZATION]
set measured [utilization $block]
set message [format "floorplan utilization %.2f%%, target %.1f%% +- %.1f" $measured $target $UTILIZATION_TOLERANCE]
if {abs($measured - $target) > $UTILIZATION_TOLERANCE} {
  fail $message
} else {
  pass $message
}

set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set message [format "outline %.3f x %.3f um, aspect %.4f, target %s" \
  [expr {[$die dx] / 1000.0}] [expr {[$die dy] / 1000.0}] $aspect [dict get $settings OUTLINE_ASPECT]]
if {abs($aspect - [dict get $settings OUTLINE_ASPECT]) > 0.005} {
  fail $message
} else {
  pass $message
}

# THE PLACED DATABASE
read_db $::env(CHECK_PLACED)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set measured [utilization $block]
set message [format "placed utilization %.2f%%, target %.1f%% +- %.1f" $measured $target $PLACED_UTILIZATION_TOLERANCE]
if {abs($measured - $target) > $PLACED_UTILIZATION_TOLERANCE} {
  fail $message
} else {
  pass $message
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# KEEP-OUTS
set keepout [expr {round([dict get $settings MACRO_KEEPOUT] * $dbu)}]
foreach macro $macros {
  set box [$macro getBBox]
  set intruders 0
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > [$box xMin] - $keepout && [$cell xMin] < [$box xMax] + $keepout &&
        [$cell yMax] > [$box yMin] - $keepout && [$cell yMin] < [$box yMax] + $keepout} {
      incr intruders
    }
  }
  if {$intruders} {
    fail "keep-out: $intruders cells within [dict get $settings MACRO_KEEPOUT] um of [$macro getName]"
  } else {
    pass "keep-out of [dict get $settings MACRO_KEEPOUT] um clear around [$macro getName]"
  }
}

# MACRO PLACEMENT AND ORIENTATION
# A macro faces the logic when the strip in front of its pin edge, as deep as the keep-out
# plus 5 um, lies inside the core and under no other macro.
foreach macro $macros {
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$macro getName] reaches outside the core"
    continue
  }
  set sides {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    foreach {side distance} [list west [expr {[$pin xMin] - [$box xMin]}] east [expr {[$box xMax] - [$pin xMax]}] \
                                  south [expr {[$pin yMin] - [$box yMin]}] north [expr {[$box yMax] - [$pin yMax]}]] {
      if {$distance == 0} {
        dict incr sides $side
      }
    }
  }
  if {[dict size $sides] != 1} {
    fail "macro [$macro getName]: signal pins on [dict keys $sides], expected one edge"
    continue
  }
  set side [lindex [dict keys $sides] 0]
  set depth [expr {$keepout + 5 * $dbu}]
  switch $side {
    west  { set strip [list [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]] }
    east  { set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]] }
    south { set strip [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]] }
    north { set strip [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]] }
  }
  lassign $strip x1 y1 x2 y2
  set blocked [expr {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]}]
  foreach other $macros {
    set o [$other getBBox]
    if {$other ne $macro && [$o xMax] > $x1 && [$o xMin] < $x2 && [$o yMax] > $y1 && [$o yMin] < $y2} {
      set blocked 1
    }
  }
  if {$blocked} {
    fail "macro [$macro getName] ([$macro getOrient]): its pin edge ($side) does not face the logic"
  } else {
    pass "macro [$macro getName] ([$macro getOrient]) faces the logic with its $side pin edge"
  }
}

# PIN SIDES AND LAYERS
set edge_layers [dict create bottom [dict get $settings IO_PLACER_V] top [dict get $settings IO_PLACER_V] \
                             left [dict get $settings IO_PLACER_H] right [dict get $settings IO_PLACER_H]]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set expected {}
set side ""
foreach word [dict get $settings PIN_SIDES] {
  if {$word in {bottom top left right}} {
    set side $word
    continue
  }
  foreach bterm [$block getBTerms] {
    if {![dict exists $expected [$bterm getName]] && [string match $word [$bterm getName]]} {
      dict set expected [$bterm getName] $side
    }
  }
}
set misplaced 0
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr checked
  set name [$bterm getName]
  if {![dict exists $expected $name]} {
    fail "pin $name matches no side of PIN_SIDES"
    incr misplaced
    continue
  }
  set side [dict get $expected $name]
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      set on_edge [switch $side {
        bottom { expr {[$shape yMin] == [$die yMin]} }
        top    { expr {[$shape yMax] == [$die yMax]} }
        left   { expr {[$shape xMin] == [$die xMin]} }
        right  { expr {[$shape xMax] == [$die xMax]} }
      }]
      if {!$on_edge} {
        fail "pin $name is not on the $side edge"
        incr misplaced
      } elseif {$layer ni [dict get $edge_layers $side]} {
        fail "pin $name on $layer, the $side edge takes [dict get $edge_layers $side]"
        incr misplaced
      } elseif {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        fail "pin $name on $layer, above $top_layer"
        incr misplaced
      }
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
    incr misplaced
  }
}
if {!$misplaced} {
  pass "$checked pins on their edges and layers"
}

# ROUTING LAYERS
set max_layer [dict get $settings MAX_ROUTING_LAYER]
if {[[$tech findLayer $max_layer] getRoutingLevel] > $top_level} {
  fail "MAX_ROUTING_LAYER $max_layer is above $top_layer"
} else {
  pass "signal routing up to $max_layer, within $top_layer"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  foreach shape [odb::getWireShapes [$net getWire]] {
    if {[$shape isVia]} {
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      incr high_wires
      break
    }
  }
}
if {$high_wires} {
  fail "$high_wires signal nets have wires above $top_layer"
}

# SCAN CHAINS
# Each chain runs from its scan input port through the SI pins to its scan output port
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input ""
    foreach pin {CLK A} {
      set candidate [$driver findITerm $pin]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set input [$candidate getNet]
        break
      }
    }
    if {$input eq ""} {
      return ""
    }
    set net $input
  }
  return ""
}

# The scan flops whose SI pins a net reaches through buffers, and whether it reaches the port
proc chain_step {net port} {
  set flops {}
  set reached 0
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[lsearch -exact [$net getBTerms] $port] >= 0} {
      set reached 1
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend flops $inst
      } elseif {[regexp {^BUF} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [list $flops $reached]
}

set scan_flops {}
set plain_flops {}
foreach inst $cells {
  set master [$inst getMaster]
  if {![regexp {^(DFF|SDF)} [$master getName]]} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  if {[clock_root [$clock getNet]] ni [dict get $settings SCAN_CLOCKS]} {
    continue
  }
  if {[$master findMTerm SI] eq "NULL"} {
    lappend plain_flops [$inst getName]
  } else {
    dict set scan_flops [$inst getName] 0
  }
}
if {[llength $plain_flops]} {
  fail "[llength $plain_flops] flops of the scan clocks are not scan flops, such as [lindex $plain_flops 0]"
} else {
  pass "every flop of [dict get $settings SCAN_CLOCKS] is a scan flop ([dict size $scan_flops])"
}

set indexes [lsearch -all -inline -regexp [dict get $settings SCAN_CHAINS] {^[0-9]+$}]
set traced {}
foreach index $indexes {
  set scan_in [$block findBTerm "[dict get $settings SCAN_IN_PORT]\[$index\]"]
  set scan_out [$block findBTerm "[dict get $settings SCAN_OUT_PORT]\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    fail "chain $index has no scan ports"
    continue
  }
  set net [$scan_in getNet]
  set length 0
  set last ""
  set broken ""
  while {$broken eq ""} {
    lassign [chain_step $net $scan_out] next reached
    if {$reached} {
      break
    }
    if {[llength $next] != 1} {
      set broken "splits or ends after net [$net getName] before [$scan_out getName]"
      break
    }
    set next [lindex $next 0]
    if {![dict exists $scan_flops [$next getName]] || [dict get $scan_flops [$next getName]]} {
      set broken "passes [$next getName] twice or off its clock"
      break
    }
    dict set scan_flops [$next getName] 1
    incr length
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$broken ne ""} {
    fail "chain $index $broken"
  } elseif {$last ne "" && [feeds_only_one_flop $last]} {
    fail "chain $index ends on [$last getName], which feeds only one flop's data input"
  } else {
    pass "chain $index: [$scan_in getName] to [$scan_out getName], $length flops"
    dict set traced $index $length
  }
}
set off_chain [llength [lsearch -all [dict values $scan_flops] 0]]
if {$off_chain} {
  fail "$off_chain scan flops are on no chain"
} else {
  pass "every scan flop is on one of [llength $indexes] chains"
}

# CHAIN BALANCE
# The stitching writes each chain as a line 'chain N clock C in PORT out PORT length L' followed
# by its flops, one an indented line
set chain_list [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : ""}]
if {![file isfile $chain_list]} {
  puts "FAIL cannot run: no chain list '$chain_list' (CHECK_CHAINS)"
  exit 2
}
set recorded {}
set members {}
set chain ""
set number 0
set listing [open $chain_list]
foreach line [split [read $listing] \n] {
  incr number
  if {[regexp {^chain ([0-9]+) clock (\S+) in \S+ out \S+ length ([0-9]+)$} $line -> chain clock length]} {
    dict set recorded $chain [list $clock $length]
    dict set members $chain 0
  } elseif {$chain ne "" && [regexp {^  \S} $line]} {
    dict incr members $chain
  } elseif {$line ne ""} {
    puts "FAIL cannot run: $chain_list line $number is not a chain or a flop: $line"
    exit 2
  }
}
close $listing

set clock ""
set by_clock {}
foreach word [dict get $settings SCAN_CHAINS] {
  if {![string is integer -strict $word]} {
    set clock $word
    continue
  }
  if {![dict exists $recorded $word]} {
    fail "chain $word is not in $chain_list"
    continue
  }
  lassign [dict get $recorded $word] listed_clock length
  if {$listed_clock ne $clock || $length != [dict get $members $word]} {
    fail "chain $word listed on $listed_clock with length $length and [dict get $members $word] flops, expected on $clock"
    continue
  }
  if {[dict exists $traced $word] && [dict get $traced $word] != $length} {
    fail "chain $word listed with $length flops, $::env(CHECK_PLACED) holds [dict get $traced $word]"
    continue
  }
  dict lappend by_clock $clock $length
}
dict for {clock lengths} $by_clock {
  if {[llength $lengths] == 1} {
    pass "one chain on $clock, $lengths flops"
    continue
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set excess [expr {$shortest ? 100.0 * ($longest - $shortest) / $shortest : 100.0}]
  set message [format "%d chains on %s hold %d to %d flops, the longest %.1f%% over the shortest, limit %.0f%%" \
    [llength $lengths] $clock $shortest $longest $excess $CHAIN_BALANCE_LIMIT]
  if {$excess > $CHAIN_BALANCE_LIMIT} {
    fail $message
  } else {
    pass $message
  }
}

# THRESHOLD VOLTAGE SHARE
set total 0
set slvt 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match *FILLER* $name] || [string match *DECAP* $name]} {
    continue
  }
  incr total
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set message [format "SLVT %d of %d cells, %.1f%% against %.0f%%" $slvt $total $share $SLVT_SHARE_LIMIT]
if {$share > $SLVT_SHARE_LIMIT} {
  fail $message
} else {
  pass $message
}

if {[llength $failures]} {
  puts "check_floorplan: [llength $failures] failures"
  exit 1
}
puts "check_floorplan: all passed"
