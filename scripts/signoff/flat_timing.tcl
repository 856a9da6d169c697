source [file dirname [info script]]/launch.tcl
# The top's constraints are first read by openroad (-write_sdc), the flat design then by sta
launch [expr {"-write_sdc" in $::argv ? "openroad" : "sta"}] [info script]
set root [file normalize [file dirname [info script]]/../..]
set arguments [options "flat_timing.tcl -mode NAME -sdc TOP.sdc -corner SS|FF -top_netlist TOP.v -slice_netlist SLICE.v\
 -top_spef TOP.spef -slice_spef SLICE.spef \[-instances {u_slice0 ...}\] \[-estimate 0|1\] \[-ideal_clocks 0|1\] \[-report FILE\]\
 \[-slice_views DIR\]" \
  [list -mode - -sdc - -corner - -top_netlist - -slice_netlist - -top_spef - -slice_spef - \
     -instances {u_slice0 u_slice1 u_slice2 u_slice3} -estimate 0 -ideal_clocks 0 -report "" \
     -macro_libs [list $root/build/rob_slice/lib/fakeram7_128x64.lib $root/build/rob_slice/lib/fakeram7_256x34.lib \
                    $root/build/rob_top/lib/fakeram_256x64.lib] \
     -slice_views $root/build/rob_slice/results/asap7/rob_slice/base -write_sdc ""]]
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

# TOP CONSTRAINTS
# The top's own run times the slices and the attribute SRAMs as macros, and the mean clock
# arrival that its port budgets count from leaves macros out, so each budget refers to one of
# the top's own registers. On the flat design the mean would take in every slice register.
# The top is therefore read here as in its own run, with the slice's abstract, and its
# constraints are written out as read for the flat session.
if {[dict get $arguments -write_sdc] ne ""} {
  set views [dict get $arguments -slice_views]
  set lef $::env(FLOW_HOME)/platforms/asap7/lef
  read_lef $lef/asap7_tech_1x_201209.lef
  foreach threshold {R L SL} {
    read_lef $lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef
  }
  read_lef $lef/fakeram_256x64.lef
  read_lef [need_file $label $views/rob_slice.lef]
  read_liberty [need_file $label $views/rob_slice_[dict get {SS slow FF fast} $corner].lib]
  read_verilog [need_file $label [dict get $arguments -top_netlist]]
  link_design rob_top
  read_spef [need_file $label [dict get $arguments -top_spef]]
  if {![dict get $arguments -ideal_clocks]} {
    set ::clock_tree_built 1
  }
  read_sdc [need_file $label [dict get $arguments -sdc]]
  write_sdc [dict get $arguments -write_sdc]
  exit 0
}

set work [expr {[dict get $arguments -report] ne "" ? [file dirname [dict get $arguments -report]] : "$root/build/own/flat_timing"}]
file mkdir $work
set top_sdc $work/top_${mode}_$corner.sdc
set top_log $work/top_${mode}_$corner.log
file delete $top_sdc
if {[catch {exec tclsh [info script] {*}$::argv -write_sdc $top_sdc > $top_log 2>@1}] || ![file isfile $top_sdc]} {
  puts "$label: FAIL cannot run: the top's constraints were not written (see $top_log)"
  exit 2
}

# NETLISTS
read_verilog [need_file $label [dict get $arguments -top_netlist]]
read_verilog [need_file $label [dict get $arguments -slice_netlist]]
link_design rob_top

# CONSTRAINTS
# The top's constraints of the mode, as written above, cover the whole hierarchy. The slice's
# SRAM views take the same doubled derate as in the slice's own constraints, since they are
# typical only.
# The top's early derate on the slices' views corrects their clock-to-output tables, which lie
# at or after the latest arrival. Flat, the slices' own cells stand in their place, so the lines
# that name the view are left out.
set flat_sdc $work/flat_${mode}_$corner.sdc
set in [open $top_sdc]
set out [open $flat_sdc w]
while {[gets $in line] >= 0} {
  if {[string match {*get_lib_cells*rob_slice*} $line]} {
    continue
  }
  puts $out $line
}
close $in
close $out
read_sdc $flat_sdc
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

# SCAN INPUTS
# The functional and MBIST constraints hold scan_en low and take setup off the scan inputs. That
# stands only if every endpoint that a scan input reaches is a scan flop's SI pin with SE held at
# 0. The hold paths, which stay timed, find the endpoints.
set scan_ends 0
set scan_misses {}
if {$mode in {func mbist}} {
  foreach path [find_timing_paths -from [get_ports {scan_in[*]}] -path_delay min -group_path_count 100000 \
                  -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    incr scan_ends
    set se ""
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
      if {[string match */SE [get_full_name $other]]} {
        set se $other
      }
    }
    if {![string match */SI [get_full_name $pin]] || $se eq "" || [sta::pin_sim_logic_value $se] ne "0"} {
      lappend scan_misses [get_full_name $pin]
    }
  }
  if {$scan_ends == 0} {
    puts "$label: FAIL cannot run: no path from the scan inputs"
    exit 2
  }
}

# SLACK
set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns [sta::worst_slack -min]
set hold_tns [sta::total_negative_slack -min]

# SLEW
# The slices' views carry no slew limit at their inputs: flat, the cells behind them are held to
# their own Liberty limits and to the constraints' (set_max_transition)
set slew_report $work/slew_${mode}_$corner.rpt
report_check_types -max_slew -violators -digits 1 > $slew_report
set slew_misses 0
set slew_worst ""
set in [open $slew_report]
while {[gets $in line] >= 0} {
  if {[regexp {^(\S+)\s+(\S+)\s+(\S+)\s+(\S+) \(VIOLATED\)} $line -> pin limit slew slack]} {
    if {[incr slew_misses] == 1} {
      set slew_worst [format "worst %s %.1f ps against %.1f" $pin $slew $limit]
    }
  } elseif {[string match *VIOLATED* $line]} {
    puts "$label: FAIL cannot run: unparsed slew line: $line"
    exit 2
  }
}
close $in

if {[dict get $arguments -report] ne ""} {
  file mkdir [file dirname [dict get $arguments -report]]
  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 > [dict get $arguments -report]
  report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 >> [dict get $arguments -report]
}

set passed [expr {$setup_wns >= 0 && $hold_wns >= 0 && $slew_misses == 0 && [llength $scan_misses] == 0}]
set note [expr {[dict get $arguments -estimate] ? " (estimate: placed databases with estimated parasitics)" : ""}]
if {[dict get $arguments -ideal_clocks]} {
  append note " (ideal clocks)"
}
set slew_note [expr {$slew_misses ? ", $slew_worst" : ""}]
if {$scan_ends} {
  append slew_note [expr {[llength $scan_misses]
    ? ", [llength $scan_misses] of $scan_ends scan-input endpoints not an SI pin held by SE at 0, first [lindex $scan_misses 0]"
    : ", scan inputs reach $scan_ends SI pins, each with SE at 0"}]
}
puts [format "%s: %s setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps, %d slew misses%s%s" $label \
  [expr {$passed ? "PASS" : "FAIL"}] $setup_wns $setup_tns $hold_wns $hold_tns $slew_misses $slew_note \
  $note]
exit [expr {$passed ? 0 : 1}]
