# usage: make ... run RUN_SCRIPT=timing_report.tcl with REPORT_DB, REPORT_SDC and REPORT_OUT in the environment
# Slack of one stage's database under one mode's constraints at both corners, with the worst
# paths and the failing endpoints counted by unit.

# LIBRARIES, DATABASE AND CONSTRAINTS
define_corners slow fast
foreach corner {slow fast} {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(REPORT_DB)

# From the clock tree on, the port budgets count from the built tree
set built [regexp {^[4-6]_} [file tail $::env(REPORT_DB)]]
if {$built} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(LAYER_PARASITICS_FILE)
if {[file exists [file rootname $::env(REPORT_DB)].spef]} {
  read_spef [file rootname $::env(REPORT_DB)].spef
} else {
  estimate_parasitics -placement
}
set out [open $::env(REPORT_OUT) w]

# SUMMARY
puts $out "[file tail $::env(REPORT_DB)] under [file tail $::env(REPORT_SDC)]"
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $out [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $corner \
    [sta::time_sta_ui [expr {min(0, [sta::worst_slack_scene $scene max])}]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [expr {min(0, [sta::worst_slack_scene $scene min])}]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}

# FAILING ENDPOINTS BY UNIT
foreach {corner side} {slow max fast min} {
  set counts {}
  foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    set unit [lindex [split [get_full_name [get_property $path endpoint]] .] 0]
    regsub {/.*} $unit {} unit
    if {![dict exists $counts $unit]} { dict set counts $unit [list 0 0.0] }
    lassign [dict get $counts $unit] number worst
    dict set counts $unit [list [incr number] [expr {min($worst, [get_property $path slack])}]]
  }
  puts $out "\nfailing [expr {$side eq "max" ? "setup" : "hold"}] endpoints at $corner by unit"
  foreach unit [lsort [dict keys $counts]] {
    lassign [dict get $counts $unit] number worst
    puts $out [format "  %-20s %6d  worst %8.1f ps" $unit $number $worst]
  }
}
close $out

# CLOCKS
if {$built} {
  report_clock_skew -setup -corner slow -digits 1 >> $::env(REPORT_OUT)
  report_clock_skew -hold -corner fast -digits 1 >> $::env(REPORT_OUT)
  report_clock_min_period >> $::env(REPORT_OUT)
}

# WORST PATHS
report_checks -path_delay max -corner slow -group_path_count 2 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 >> $::env(REPORT_OUT)
report_checks -path_delay min -corner fast -group_path_count 1 -endpoint_path_count 1 -digits 1 >> $::env(REPORT_OUT)
