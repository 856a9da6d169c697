# DATABASE
read_db $::env(SOURCES_DB)
source [file join [file dirname [info script]] geometry.tcl]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# M9 STRAPS UNDER EACH PAD
# A bump feeds its net over the whole pad, so every M9 strap of that net under the pad gets a
# source point every 2 um along the pad
set points {VDD {} VSS {}}
foreach bump [bumps] {
  lassign $bump net x y
  set half [expr {$::bump_pad / 2.0}]
  set found 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set center [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      if {abs($center - $x) > $half} continue
      incr found
      for {set along [expr {$y - $half + 1.0}]} {$along < $y + $half} {set along [expr {$along + 2.0}]} {
        dict lappend points $net [format {["M9", %.3f, %.3f]} $center $along]
      }
    }
  }
  if {!$found} { error "no $net strap on M9 under the bump at $x $y" }
}

# SIGN-OFF CONFIGURATION
# Everything after the marker, which stands inside the [power] table, is replaced
set marker "# Do not edit below this line by hand."
set handle [open $::env(SOURCES_CONFIG)]
set text [read $handle]
close $handle
set cut [string first $marker $text]
if {$cut < 0} { error "$::env(SOURCES_CONFIG) has no line '$marker'" }
set text [string range $text 0 [expr {$cut + [string length $marker]}]]
foreach net {VDD VSS} {
  append text "sources.$net = \[\n  [join [dict get $points $net] ",\n  "]\n\]\n"
}
set handle [open $::env(SOURCES_CONFIG) w]
puts -nonewline $handle $text
close $handle
puts [format "sources: %d bumps, %d VDD and %d VSS points on M9" [llength [bumps]] \
  [llength [dict get $points VDD]] [llength [dict get $points VSS]]]
