# PIN REGIONS
# PIN_SIDES pairs an edge (bottom, top, left or right) with the port patterns that go there;
# the first pair that matches a port takes it. Each edge's ports get one region centered on
# that edge, PIN_PITCH_TRACKS routing tracks apart, and every bus keeps its bits in order.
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

dict for {side names} $members {
  if {$side in {bottom top}} {
    set layer [$tech findLayer [lindex $::env(IO_PLACER_V) 0]]
    set low [$die xMin]
    set high [$die xMax]
  } else {
    set layer [$tech findLayer [lindex $::env(IO_PLACER_H) 0]]
    set low [$die yMin]
    set high [$die yMax]
  }
  set span [expr {[llength $names] * $::env(PIN_PITCH_TRACKS) * [$layer getPitch]}]
  if {$span > $high - $low} {
    utl::error FLW 922 "pins: [llength $names] pins do not fit on the $side edge"
  }
  set start [expr {($low + $high - $span) / 2}]
  set region [format "%s:%.3f-%.3f" $side [expr {double($start) / $dbu}] [expr {double($start + $span) / $dbu}]]
  set_io_pin_constraint -region $region -pin_names $names
  utl::info FLW 923 "pins: [llength $names] on $region"

  # BUSES IN BIT ORDER
  set buses {}
  foreach name $names {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      dict lappend buses $bus [list $bit $name]
    }
  }
  dict for {bus bits} $buses {
    if {[llength $bits] > 1} {
      set ordered [lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}]
      set_io_pin_constraint -group -order -pin_names $ordered
    }
  }
}
