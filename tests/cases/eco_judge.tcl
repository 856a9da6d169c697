# Cases for the ECO's judgement of its result (eco_judge in flow/common/eco_common.tcl): the
# figures of the slice's hold ECO of this commit, and the same with one figure made bad.
# Run with: tclsh tests/cases/eco_judge.tcl. Exits 1 when a case is judged otherwise than expected.
source [file join [file dirname [info script]] ../../flow/common/eco_common.tcl]

set before {setup_wns 12.776 setup_tns 0.0 hold_wns 7.190 hold_tns 0.0 slew_pins 0 markers 0}
set after  {setup_wns 6.320 setup_tns 0.0 hold_wns 13.504 hold_tns 0.0 slew_pins 0 markers 0}

# name, route_all, changes to the figures after, failures expected
set cases {
  {whole route, setup above its margin}       1 {}                     0
  {incremental route, setup fell}             0 {}                     1
  {whole route, setup below its margin}       1 {setup_wns 4.9}        1
  {whole route, negative total setup slack}   1 {setup_tns -0.4}       1
  {whole route, hold fell below its margin}   1 {hold_wns 6.0}         1
  {whole route, one router marker}            1 {markers 1}            1
  {whole route, a new slew miss}              1 {slew_pins 1}          1
}
set wrong 0
foreach {name route_all changes expected} $cases {
  lassign [eco_judge $before [dict merge $after $changes] $route_all 5 14] failures kept
  set failed [expr {[llength $failures] > 0}]
  set verdict [expr {$failed == $expected ? "as expected" : "WRONG"}]
  if {$failed != $expected} {
    incr wrong
  }
  puts [format "%-42s %-6s %s" $name [expr {$failed ? "fails" : "passes"}] $verdict]
  foreach line [concat $failures $kept] {
    puts "    $line"
  }
}
puts "eco_judge: [expr {[llength $cases] / 4 - $wrong}] of [expr {[llength $cases] / 4}] cases as expected"
exit [expr {$wrong > 0}]
