source [file dirname [info script]]/launch.tcl
launch sta [info script]
set root [file normalize [file dirname [info script]]/../..]
set arguments [options "flat_timing.tcl -mode NAME -sdc TOP.sdc -corner SS|FF -top_netlist TOP.v -slice_netlist SLICE.v\
 -top_spef TOP.spef -slice_spef SLICE.spef \[-instances {u_slice0 ...}\] \[-estimate 0|1\] \[-ideal_clocks 0|1\] \[-report FILE\]" \
  [list -mode - -sdc - -corner - -top_netlist - -slice_netlist - -top_spef - -slice_spef - \
     -instances {u_slice0 u_slice1 u_slice2 u_slice3} -estimate 0 -ideal_clocks 0 -report "" \
     -macro_libs [list $root/build/rob_slice/lib/fakeram7_128x64.lib $root/build/rob_slice/lib/fakeram7_256x34.lib \
                    $root/build/rob_top/lib/fakeram_256x64.lib]]]
set mode [dict get $arguments -mode]
set corner [dict get $arguments -corner]
set label "flat_timing $mode $corner"

# LIBRARIES
# The kit's cells at the corner, and the SRAMs' run-time views, which are typical only
if {$corner ni {SS FF}} {
  puts "$label: FAIL cannot run: corner $corner is neither SS nor FF"
  exit 2
}
read_corner_libraries $label $corner [dict get $arguments -macro_libs]

# NETLISTS
read_verilog [need_file $label [dict get $arguments -top_netlist]]
read_verilog [need_file $label [dict get $arguments -slice_netlist]]
link_design rob_top

# CONSTRAINTS
# The top's constraints of the mode cover the whole hierarchy. The slice's SRAM views take
# the same doubled derate as in the slice's own constraints, since they are typical only.
if {![dict get $arguments -ideal_clocks]} {
  set ::clock_tree_built 1
}
read_sdc [need_file $label [dict get $arguments -sdc]]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x34}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_128x64 */fakeram7_256x34}]
if {![dict get $arguments -ideal_clocks]} {
  set_propagated_clock [all_clocks]
}

# PARASITICS
read_spef [need_file $label [dict get $arguments -top_spef]]
foreach instance [dict get $arguments -instances] {
  if {[get_cells -quiet $instance] eq ""} {
    puts "$label: FAIL cannot run: no instance $instance in the top netlist"
    exit 2
  }
  read_spef -path $instance [need_file $label [dict get $arguments -slice_spef]]
}

# SLACK
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

if {[dict get $arguments -report] ne ""} {
  file mkdir [file dirname [dict get $arguments -report]]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > [dict get $arguments -report]
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> [dict get $arguments -report]
}

set passed [expr {$setup_wns >= 0 && $hold_wns >= 0}]
set note [expr {[dict get $arguments -estimate] ? " (estimate: placed databases with estimated parasitics)" : ""}]
if {[dict get $arguments -ideal_clocks]} {
  append note " (ideal clocks)"
}
puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps%s" $label \
  [expr {$passed ? "PASS" : "FAIL"}] $setup_wns $setup_tns $hold_wns $hold_tns $note]
exit [expr {$passed ? 0 : 1}]
