# PIN PLACEMENT
# PIN_SIDES pairs an edge (bottom, top, left or right) with the port patterns that go there;
# the first pair that matches a port takes it. Each edge's ports form one run centered on that
# edge, PIN_PITCH_TRACKS routing tracks apart. Every bus keeps its bits together and in order,
# and the buses follow each other along the edge in the order of the cells that they reach
# after the placement without pins, so that no bus crosses another on its way in.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}

set claimed {}
set members {}
set side ""
foreach word $::env(PIN_SIDES) {
  if {$word in {bottom top left right}} {
    set side $word
    continue
  }
  foreach port $ports {
    if {![dict exists $claimed $port] && [string match $word $port]} {
      dict set claimed $port 1
      dict lappend members $side $port
    }
  }
}
foreach port $ports {
  if {![dict exists $claimed $port]} {
    utl::error FLW 921 "pins: port $port matches no pattern of PIN_SIDES"
  }
}

# Mean position along the edge of the cells on a port's net
proc reach {bterm along} {
  set sum 0.0
  set count 0
  foreach iterm [[$bterm getNet] getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$along eq "x"} {
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    } else {
      set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    incr count
  }
  return [expr {$count ? $sum / $count : ""}]
}

dict for {side names} $members {
  if {$side in {bottom top}} {
    set layer [$tech findLayer [lindex $::env(IO_PLACER_V) 0]]
    set along x
    set low [$die xMin]
    set high [$die xMax]
  } else {
    set layer [$tech findLayer [lindex $::env(IO_PLACER_H) 0]]
    set along y
    set low [$die yMin]
    set high [$die yMax]
  }

  # BUSES IN BIT ORDER
  set groups {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend groups $bus [list $bit $name]
    } else {
      dict lappend groups $name [list 0 $name]
    }
  }
  set ranked {}
  dict for {group bits} $groups {
    set ordered [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
    set positions {}
    foreach name $ordered {
      set position [reach [$block findBTerm $name] $along]
      if {$position ne ""} {
        lappend positions $position
      }
    }
    set key [expr {[llength $positions] ? [tcl::mathop::+ {*}$positions] / [llength $positions] : ($low + $high) / 2.0}]
    lappend ranked [list $key $group $ordered]
  }

  # SLOTS ON THE EDGE'S TRACKS
  set grid [$block findTrackGrid $layer]
  if {$along eq "x"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set track_start [lindex $tracks 0]
  set track_pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  set step [expr {$::env(PIN_PITCH_TRACKS) * $track_pitch}]
  set span [expr {[llength $names] * $step}]
  if {$span > $high - $low} {
    utl::error FLW 922 "pins: [llength $names] pins do not fit on the $side edge"
  }
  set first [expr {$track_start + int(ceil((($low + $high - $span) / 2.0 - $track_start) / $track_pitch)) * $track_pitch}]

  set width [$layer getWidth]
  set length [expr {max(3 * $width, int(ceil(double([$layer getArea]) * $dbu * $dbu / $width)))}]
  set slot 0
  foreach entry [lsort -real -index 0 $ranked] {
    foreach name [lindex $entry 2] {
      set position [expr {$first + $slot * $step}]
      switch $side {
        bottom { set location [list $position [expr {[$die yMin] + $length / 2}]] }
        top    { set location [list $position [expr {[$die yMax] - $length / 2}]] }
        left   { set location [list [expr {[$die xMin] + $length / 2}] $position] }
        right  { set location [list [expr {[$die xMax] - $length / 2}] $position] }
      }
      if {$along eq "x"} {
        set size [list $width $length]
      } else {
        set size [list $length $width]
      }
      place_pin -pin_name $name -layer [$layer getName] -force_to_die_boundary \
        -location [lmap value $location {expr {double($value) / $dbu}}] \
        -pin_size [lmap value $size {expr {double($value) / $dbu}}]
      incr slot
    }
  }
  utl::info FLW 923 [format "pins: %d on the %s edge from %.3f to %.3f um on %s" [llength $names] $side \
    [expr {double($first) / $dbu}] [expr {double($first + ($slot - 1) * $step) / $dbu}] [$layer getName]]
}
