source [file dirname [info script]]/launch.tcl
launch sta [info script]
set root [file normalize [file dirname [info script]]/../..]
set arguments [options "view_arcs.tcl -corner SS|FF -netlist SLICE.v -spef SLICE.spef -view SLICE.lib \[-sdc SLICE.sdc\]\
 \[-top_sdc TOP.sdc\] \[-load_ff 10\]" \
  [list -corner - -netlist - -spef - -view - -sdc $root/constraints/rob_slice/func.sdc \
     -top_sdc $root/constraints/rob_top/func.sdc -load_ff 10 \
     -macro_libs [list $root/build/rob_slice/lib/fakeram7_128x64.lib $root/build/rob_slice/lib/fakeram7_256x34.lib]]]
set corner [dict get $arguments -corner]
set label "view_arcs rob_slice $corner"

# What the top's hold sees of a slice output against what flat timing sees. The top reads the
# view's clock-to-output table under its early derate on the view; flat timing reads the slice's
# earliest arrival under the cells' early derate. The view must not be the later of the two.

# DERATES
# The top's early derate on the view, and the cells' early derate, from the top's constraints
set top_sdc [need_file $label [dict get $arguments -top_sdc]]
set in [open $top_sdc]
set text [read $in]
close $in
if {![regexp {set_timing_derate -early ([0-9.]+) -cell_delay \[get_lib_cells \*/rob_slice\]} $text -> view_derate]} {
  puts "$label: FAIL cannot run: no early derate on the slices' views in $top_sdc"
  exit 2
}
if {![regexp {set_timing_derate -early ([0-9.]+) -cell_delay\n} $text -> cell_derate]} {
  puts "$label: FAIL cannot run: no early cell derate in $top_sdc"
  exit 2
}

# THE SLICE ALONE
# As the views are written: no driving cell, no source latency, no derate, the constraints' load
if {$corner ni {SS FF}} {
  puts "$label: FAIL cannot run: corner $corner is neither SS nor FF"
  exit 2
}
read_corner_libraries $label $corner [dict get $arguments -macro_libs]
read_verilog [need_file $label [dict get $arguments -netlist]]
link_design rob_slice
read_spef [need_file $label [dict get $arguments -spef]]
set ::clock_tree_built 1
rename set_driving_cell view_arcs_set_driving_cell
proc set_driving_cell {args} {}
read_sdc [need_file $label [dict get $arguments -sdc]]
rename set_driving_cell {}
rename view_arcs_set_driving_cell set_driving_cell
set_drive 0 [all_inputs]
set_clock_latency -source 0 [all_clocks]
unset_timing_derate
set_propagated_clock [all_clocks]

# Earliest and latest arrival at each output, from the endpoint reports
set work $root/build/own/view_arcs
file mkdir $work
proc arrivals {kind} {
  set file $::work/${kind}_$::corner.rpt
  report_checks -to [all_outputs] -path_delay $kind -group_path_count 100000 \
    -endpoint_path_count 1 -format end -digits 3 > $file
  set in [open $file]
  set report [read $in]
  close $in
  set result {}
  foreach line [split $report \n] {
    if {[regexp {^(\S+) \(output\)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> port required arrival slack]} {
      dict set result $port $arrival
    }
  }
  return $result
}
set earliest [arrivals min]
set latest [arrivals max]
if {[dict size $earliest] == 0} {
  puts "$label: FAIL cannot run: no output of the slice has a clocked path"
  exit 2
}

# THE VIEW
# Each output's clock-to-output tables, read at the load
set view [need_file $label [dict get $arguments -view]]
set in [open $view]
set text [read $in]
close $in
set load [dict get $arguments -load_ff]
proc table_at {index values x} {
  set index [split [string map {" " ""} $index] ,]
  set values [split [string map {" " ""} $values] ,]
  for {set i 0} {$i < [llength $index] - 1} {incr i} {
    set x0 [lindex $index $i]
    set x1 [lindex $index $i+1]
    if {$x >= $x0 && $x <= $x1} {
      set y0 [lindex $values $i]
      set y1 [lindex $values $i+1]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
  return ""
}

set pin_pattern {pin\("%s"\) \{(.*?)\n    \}}
set table_pattern {%s\(template_\d+\) \{\s*index_1\("([^"]*)"\);\s*values\("([^"]*)"\)}
set compared 0
set worst_margin ""
set worst_port ""
set shares {}
set afters {}
foreach port [dict keys $earliest] {
  set quoted [string map {[ \\[ ] \\]} $port]
  if {![regexp [format $::pin_pattern $quoted] $text -> body]} {
    puts "$label: FAIL cannot run: output $port is not in the view"
    exit 2
  }
  if {![string match {*timing_type : rising_edge;*} $body]} continue
  set delays {}
  foreach table {cell_rise cell_fall} {
    if {![regexp [format $::table_pattern $table] $body -> index values]} {
      puts "$label: FAIL cannot run: no $table table for $port in the view"
      exit 2
    }
    set delay [table_at $index $values $load]
    if {$delay eq ""} {
      puts "$label: FAIL cannot run: load $load fF is outside the view's table for $port"
      exit 2
    }
    lappend delays $delay
  }
  set view_earliest [tcl::mathfunc::min {*}$delays]
  set view_latest [tcl::mathfunc::max {*}$delays]
  set early [dict get $earliest $port]
  incr compared
  lappend shares [expr {($view_earliest - $early) / $view_earliest}]
  if {[dict exists $latest $port]} {
    lappend afters [expr {$view_latest - [dict get $latest $port]}]
  }
  # Hold margin that the view's derate leaves: flat minus the top's view, in ps
  set margin [expr {$cell_derate * $early - $view_derate * $view_earliest}]
  if {$worst_margin eq "" || $margin < $worst_margin} {
    set worst_margin $margin
    set worst_port $port
  }
}
if {$compared == 0} {
  puts "$label: FAIL cannot run: no clock-to-output arc in the view"
  exit 2
}
set shares [lsort -real $shares]
set afters [lsort -real $afters]
puts [format "%s: view above the earliest arrival by up to %.1f%% on %d outputs; above the latest by %.1f to %.1f ps" \
  $label [expr {100 * [lindex $shares end]}] $compared [lindex $afters 0] [lindex $afters end]]
set passed [expr {$worst_margin >= 0}]
puts [format "%s: %s the top's early derate %s on the view against the cells' %s leaves %.1f ps at %s" \
  $label [expr {$passed ? "PASS" : "FAIL"}] $view_derate $cell_derate $worst_margin $worst_port]
exit [expr {$passed ? 0 : 1}]
