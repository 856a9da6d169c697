# TOP REGISTERS AGAINST THE SLICES
# Flat, a slice's registers are clocked 196.4 to 242.2 ps after its clk pin at SS, early and late
# arrival averaged, when a trunk tap drives the pin (own script clock_tree, flat, on the first
# trunk). The slice alone reads 219.8 to 265.7 ps behind its constraints' driving cell. The top's
# own registers spread less, so they are set inside the slices' window, where the flat skew is the
# slice's own. The builder's latency buffers come out, and delay buffers go in front of each early
# clock gate, the root of the ungated tree and each early leaf buffer, until its registers reach
# the window or the next buffer would carry its latest register past it.
set ::slice_latency_min 196.4
set ::slice_latency_max 242.2
set ::window_margin 3.0
set ::delay_cell BUFx2_ASAP7_75t_L

# The flow's session has both corners, so its early arrival is the fast corner's. At SS the mean of
# the early and the late arrival is taken as the late one scaled by the ratio that the flat
# clock_tree script read on the first trunk (433.4 ps mean, 464.5 ps late at the latest register).
set ::mean_scale 0.933

set block [ord::get_db_block]
set db [ord::get_db]
set feed_net [$block findNet clk_trunk_top_net]
if {$feed_net eq "NULL"} {
  utl::error FLW 984 "clock: no clk_trunk_top_net, so no trunk was built"
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc cell_pins {inst} {
  set input ""
  set output ""
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
    if {[$iterm isOutputSignal]} { set output $iterm } elseif {[$iterm isInputSignal]} { set input $iterm }
  }
  return [list $input $output]
}

# BUILDER'S LATENCY BUFFERS OUT
# Only those below the feed, since rp_clk keeps its own
proc below_feed {inst} {
  while {$inst ne ""} {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } elseif {[string match BUF* $master]} {
      lassign [cell_pins $inst] input output
    } else {
      return 0
    }
    set net [$input getNet]
    if {$net eq "NULL"} { return 0 }
    if {[$net getName] eq "clk_trunk_top_net"} { return 1 }
    set inst [net_driver $net]
  }
  return 0
}

set removed 0
foreach inst [$block getInsts] {
  if {![string match delaybuf_* [$inst getName]] || ![below_feed $inst]} continue
  lassign [cell_pins $inst] input output
  set upstream [$input getNet]
  set downstream [$output getNet]
  if {$upstream eq "NULL" || $downstream eq "NULL"} continue
  foreach iterm [$downstream getITerms] {
    if {$iterm eq $output} continue
    $iterm disconnect
    $iterm connect $upstream
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $downstream
  incr removed
}
utl::info FLW 985 "clock: $removed latency buffers of the tree builder removed"

# LATENCIES
proc mean_latency {pin} {
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $late]} { return "" }
  return [expr {$late * $::mean_scale}]
}

# Each register clock pin of the top with its leaf buffer, its clock gate and its latency
proc top_registers {} {
  set found {}
  foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set reference [get_property $cell ref_name]
    if {[string match fakeram* $reference] || [string match ICG* $reference] || $reference eq "rob_slice"} continue
    set latency [mean_latency $pin]
    if {$latency eq ""} continue
    set net [[sta::sta_to_db_pin $pin] getNet]
    set leaf [net_driver $net]
    set gate ""
    set walk $leaf
    while {$walk ne ""} {
      if {[string match ICG* [[$walk getMaster] getName]]} {
        set gate $walk
        break
      }
      lassign [cell_pins $walk] input output
      set upstream [$input getNet]
      if {[$upstream getName] eq "clk_trunk_top_net"} {
        set gate $walk
        break
      }
      set walk [net_driver $upstream]
    }
    lappend found [list $latency $leaf $gate]
  }
  return $found
}

proc slice_window {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "rob_slice"} {
      lappend pins [mean_latency [get_pins [$inst getName]/clk]]
    }
  }
  set low [expr {[tcl::mathfunc::max {*}$pins] + $::slice_latency_min}]
  set high [expr {[tcl::mathfunc::min {*}$pins] + $::slice_latency_max}]
  return [list [expr {$low + $::window_margin}] [expr {$high - $::window_margin}] $pins]
}

proc report_window {label} {
  lassign [slice_window] low high pins
  set latencies [lmap entry [top_registers] {lindex $entry 0}]
  utl::info FLW 986 [format "clock: %s: clk pins at %s ps, window %.1f to %.1f ps, top registers %.1f to %.1f ps" \
    $label [join [lmap pin $pins {format %.1f $pin}] /] $low $high \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

# DELAY BUFFERS
proc delay_before {inst} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::delay_cell]
  lassign [cell_pins $inst] input output
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set input [$inst findITerm CLK]
  }
  set upstream [$input getNet]
  $input disconnect
  set name clk_delay_[incr ::delay_count]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  lassign [$inst getLocation] x y
  $buffer setLocation [expr {$x - [$master getWidth]}] $y
  $buffer setPlacementStatus PLACED
  lassign [cell_pins $buffer] buffer_input buffer_output
  $buffer_input connect $upstream
  $buffer_output connect $net
  $input connect $net
}

# Rounds of one buffer in front of every early group, first the clock gates, then the leaves
set ::delay_count 0
estimate_parasitics -placement
report_window "before balancing"
foreach level {gate leaf} {
  set previous {}
  for {set round 0} {$round < 12} {incr round} {
    lassign [slice_window] low high
    set groups {}
    foreach entry [top_registers] {
      lassign $entry latency leaf gate
      set key [expr {$level eq "gate" ? $gate : $leaf}]
      if {$key eq ""} continue
      if {![dict exists $groups $key]} {
        dict set groups $key [list $latency $latency]
      }
      lassign [dict get $groups $key] first last
      dict set groups $key [list [expr {min($first, $latency)}] [expr {max($last, $latency)}]]
    }
    # A buffer adds about 15 ps at SS; the rounds after the first take the largest step seen
    set step 15.0
    foreach entry $previous {
      lassign $entry key before
      if {[dict exists $groups $key]} {
        set step [expr {max($step, [lindex [dict get $groups $key] 0] - $before)}]
      }
    }
    set moved {}
    dict for {key span} $groups {
      lassign $span first last
      if {$first < $low && $last + $step <= $high} {
        lappend moved [list $key $first]
      }
    }
    set previous $moved
    if {![llength $moved]} break
    foreach entry $moved {
      delay_before [lindex $entry 0]
    }
    estimate_parasitics -placement
    utl::info FLW 987 "clock: round $round, a delay buffer in front of [llength $moved] early [expr {$level eq "gate" ? "clock gates" : "leaf buffers"}]"
  }
  report_window "after the $level rounds"
}
detailed_placement
estimate_parasitics -placement
report_window "after legalizing"
utl::info FLW 988 "clock: $::delay_count delay buffers in the top's tree"

# Double spacing on every trunk net, as the builder gives its own trunks
set rule ""
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    set rule [$net getNonDefaultRule]
    break
  }
}
if {$rule eq ""} {
  utl::error FLW 983 "clock: the tree builder left no non-default rule for the trunk"
}
foreach net [$block getNets] {
  if {[string match clk_trunk_* [$net getName]]} {
    $net setNonDefaultRule $rule
  }
}
