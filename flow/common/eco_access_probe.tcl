# Probe of the router's stop in pin access (DRT-1231) during the buffering ECO. eco.tcl runs as in
# its stage up to its detailed route, which is replaced here by the router's pin access alone over
# the whole block, its unchanged wires included. The probe prints how many cells the ECO added,
# resized, moved or flipped, the pin access figures, and for each pin without an access point the
# cells beside it with what the ECO did to them. It writes no database of its own; where eco.tcl
# finds nothing to mend it ends as in its stage (FLW 905), copying ECO_BASE to 5_route.odb, so it
# is run on a copy of the build.

# The cells' masters, places and orientations as the repair starts
rename global_route probe_global_route
proc global_route {args} {
  if {"-start_incremental" in $args} {
    set ::probe_before {}
    foreach inst [[ord::get_db_block] getInsts] {
      dict set ::probe_before [$inst getName] \
        [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  probe_global_route {*}$args
}

# What the ECO did to a cell since the repair started
proc probe_state {inst} {
  set name [$inst getName]
  if {![dict exists $::probe_before $name]} {
    return new
  }
  lassign [dict get $::probe_before $name] master location orient
  set state {}
  if {$master ne [[$inst getMaster] getName]} { lappend state "resized from $master" }
  if {$location ne [$inst getLocation]} { lappend state "moved from $location" }
  if {$orient ne [$inst getOrient]} { lappend state "flipped from $orient" }
  return [expr {[llength $state] ? [join $state ", "] : "unchanged"}]
}

rename detailed_route probe_detailed_route
proc detailed_route {args} {
  set block [ord::get_db_block]
  set counts [dict create new 0 resized 0 moved 0 flipped 0]
  foreach inst [$block getInsts] {
    set state [probe_state $inst]
    foreach key {new resized moved flipped} {
      if {[string match "*$key*" $state]} { dict incr counts $key }
    }
  }
  puts "probe: cells [join [lmap {key value} $counts {list $key $value}] {, }]"

  set access_args {}
  foreach {var flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer
                      dbProcessNode -db_process_node} {
    if {[info exists ::env($var)] && $::env($var) ne ""} {
      lappend access_args $flag $::env($var)
    }
  }
  # eco.tcl captures the router's output around its detailed route
  catch {utl::teeStringEnd}
  utl::teeStringBegin
  set failed [catch {pin_access {*}$access_args} message]
  set log [utl::teeStringEnd]
  if {$failed && ![string match "*DRT-1231*" $log]} {
    utl::error FLW 880 "probe: pin access stopped with $message"
  }
  if {![regexp {#stdCellPinNoAp\s+=\s+(\d+)} $log -> no_access]} {
    utl::error FLW 881 "probe: the pin access report has no #stdCellPinNoAp line"
  }
  puts "probe: pin access [expr {$failed ? "stopped" : "ended"}], $no_access cell pins without an access point"
  foreach {- pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log] {
    set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    set box [$inst getBBox]
    puts "probe: no access at $pin, [[$inst getMaster] getName] [$inst getOrient] [probe_state $inst]"
    # Cells in the same row within 2 um
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box yMin] > [$box yMax] || [$other_box yMax] < [$box yMin]
          || [$other_box xMax] < [$box xMin] - 2000 || [$other_box xMin] > [$box xMax] + 2000} {
        continue
      }
      puts "probe:   beside it [$other getName] [[$other getMaster] getName] [$other getLocation] [$other getOrient] [probe_state $other]"
    }
  }
  exit
}

source [file join [file dirname [info script]] eco.tcl]
