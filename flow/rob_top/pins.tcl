source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# The names of a port's bits in order, scalar first
proc port_bits {pattern} {
  set names {}
  foreach port [get_ports $pattern] { lappend names [get_name $port] }
  return [lsort -dictionary $names]
}

# M7 TRACK SUPPLY
# The global router counts M7 in tiles of 0.57 um, giving each tile about four tracks and a tile
# that a strap touches two or fewer. A pin track is used only in a tile clear of both straps,
# where a minimum-width wire also keeps 72 nm, the spacing to a wide M7 shape, from them.
set m7 [$tech findLayer M7]
set ::m7_pitch [expr {[$m7 getPitchX] / double($dbu)}]
set ::m7_width [expr {[$m7 getWidth] / double($dbu)}]
set ::m7_first 0.016
set ::route_tile 0.57
proc m7_track_free {x} {
  set tile_left [expr {floor($x / $::route_tile) * $::route_tile}]
  set tile_right [expr {$tile_left + $::route_tile}]
  set pair [expr {2 * $::m7_strap_width + $::m7_strap_spacing}]
  set k [expr {floor(($x - $::m7_strap_offset) / $::m7_strap_pitch)}]
  foreach index [list [expr {$k - 1}] $k [expr {$k + 1}]] {
    # The grid's offset is the centre of the pair's first strap
    set left [expr {$::m7_strap_offset - $::m7_strap_width / 2.0 + $index * $::m7_strap_pitch - 0.072}]
    set right [expr {$left + $pair + 0.144}]
    if {$tile_right > $left && $tile_left < $right} { return 0 }
  }
  return 1
}

# Free M7 tracks nearest the middle, alternately east and west of it, in order from west to east.
# With pins on every third track a tile column over a slice still carried more runs than the router
# gave it, so the pins take every fourth track.
set ::pin_track_step 4
proc m7_run {count} {
  set middle [expr {round(($::middle_x - $::m7_first) / $::m7_pitch / $::pin_track_step)}]
  set tracks {}
  for {set step 0} {[llength $tracks] < $count} {incr step} {
    foreach k [list [expr {$middle + $step}] [expr {$middle - $step - 1}]] {
      set x [expr {$::m7_first + $k * $::pin_track_step * $::m7_pitch}]
      if {$x < $::channel || $x > $::die_width - $::channel} {
        error "the M7 pin run of $count pins comes within $::channel um of the die's corner at x $x"
      }
      if {[m7_track_free $x] && [llength $tracks] < $count} { lappend tracks $x }
    }
  }
  return [lsort -real $tracks]
}

proc place_edge_run {names edge} {
  set tracks [m7_run [llength $names]]
  set y [expr {$edge eq "north" ? $::die_height - 0.2 : 0.2}]
  foreach name $names x $tracks {
    place_pin -pin_name $name -layer M7 -location [list $x $y] -pin_size [list $::m7_width 0.4] -force_to_die_boundary
  }
  set span [expr {[lindex $tracks end] - [lindex $tracks 0]}]
  set blocked [expr {round($span / $::m7_pitch / $::pin_track_step) + 1 - [llength $names]}]
  puts [format "rob_top %s edge: %d pins on every fourth M7 track over %.2f um centred on x %.2f, %d of those tracks beside straps" \
    $edge [llength $names] $span $::middle_x $blocked]
  return $span
}

# NORTH: shader returns
set north {}
foreach n {0 1 2 3} {
  foreach pattern [list sr${n}_valid sr${n}_ready sr${n}_data*] { lappend north {*}[port_bits $pattern] }
}
set north_span [place_edge_run $north north]

# SOUTH: blend outputs, each followed by the completion of the same blend unit
set south {}
foreach n {0 1 2 3} {
  foreach pattern [list bo${n}_valid bo${n}_ready bo${n}_data* cp${n}_valid cp${n}_ready cp${n}_data*] {
    lappend south {*}[port_bits $pattern]
  }
}
set south_span [place_edge_run $south south]

# WEST AND EAST
# Alternate M4 and M6 within the spine, centred on it, one pin every 0.192 um (four M4 or three M6
# tracks). The grid's M6 straps reach the side edges, so a pin that would sit within 0.1 um of a
# strap pair goes on M4.
proc on_m6_strap {y} {
  set bottom [expr {$::m6_strap_offset - $::m6_strap_width / 2.0}]
  set top [expr {$bottom + 2 * $::m6_strap_width + $::m6_strap_spacing}]
  set phase [expr {fmod($y, $::m6_strap_pitch)}]
  return [expr {$phase > $bottom - 0.1 - 0.016 && $phase < $top + 0.1 + 0.016}]
}

proc place_side_run {names edge} {
  set step 0.192
  set x [expr {$edge eq "west" ? 0.2 : $::die_width - 0.2}]
  set first [expr {$::middle_y - $step * ([llength $names] - 1) / 2.0}]
  foreach name $names index [lsearch -all $names *] {
    set layer [expr {$index % 2 && ![on_m6_strap [expr {$first + $index * $step}]] ? "M6" : "M4"}]
    set offset [expr {$layer eq "M4" ? 0.012 : 0.016}]
    set pitch [expr {$layer eq "M4" ? 0.048 : 0.064}]
    set y [expr {$offset + round(($first + $index * $step - $offset) / $pitch) * $pitch}]
    if {$y < $::spine_bottom || $y > $::spine_top} { error "$edge pin $name at y $y is outside the spine" }
    set size [expr {$layer eq "M4" ? 0.024 : 0.032}]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.4 $size] -force_to_die_boundary
  }
  puts [format "rob_top %s edge: %d pins on M4 and M6 over %.2f um" $edge [llength $names] [expr {$step * ([llength $names] - 1)}]]
}

# Allocation lanes with the core clock and reset in their middle
set west {}
foreach n {0 1} { foreach pattern [list al${n}_valid al${n}_ready al${n}_data*] { lappend west {*}[port_bits $pattern] } }
lappend west rst_n clk
foreach n {2 3} { foreach pattern [list al${n}_valid al${n}_ready al${n}_data*] { lappend west {*}[port_bits $pattern] } }
place_side_run $west west

# Register port, TAP and test ports from north to south
set east {}
foreach pattern {rp_clk rp_rst_n rp_req rp_ack rp_we rp_addr* rp_wdata* rp_rdata* tck trst_n tms tdi tdo scan_en test_mode scan_in* scan_out*} {
  lappend east {*}[port_bits $pattern]
}
place_side_run [lreverse $east] east

# Every port placed once
set placed [expr {[llength $north] + [llength $south] + [llength $west] + [llength $east]}]
set ports [llength [get_ports *]]
if {$placed != $ports} { error "placed $placed pins, the design has $ports ports" }
