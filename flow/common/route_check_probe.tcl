# Probe of the buffering ECO's router markers: the routed database named by PROBE_BASE (the
# threshold ECO's result, whose wires are the fresh route's) goes through the ECO's incremental
# route with no change at all: fillers removed, the incremental global route opened and closed,
# and the detailed route with the ECO's arguments for its first pass only. Markers found here are
# on wires that the flow's whole route left clean, so they come from how the incremental route
# judges them, not from the ECO's cells. The probe counts the markers by layer and by what they
# lie between (supply rails, nets with a non-default rule such as the clock tree's, other nets,
# cells). It writes no database.
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_common.tcl]

# The base's wires with the constraints of the fresh route, as the ECO reads them
set results $::env(RESULTS_DIR)
set base $results/$::env(PROBE_BASE)
foreach file [list $base.odb $results/5_4_route_pre_eco.sdc] {
  if {![file exists $file]} {
    utl::error FLW 940 "probe: $file not found"
  }
}
load_design [file tail $base].odb 5_4_route_pre_eco.sdc
set block [ord::get_db_block]

set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr rules
  }
}
puts "probe: [llength [$block getNonDefaultRules]] non-default rules on $rules nets"

# As the ECO does before its detailed route, with nothing changed in between
remove_fillers
source $::env(FASTROUTE_TCL)
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_probe.rpt

set route_args [eco_route_args]
append route_args " -droute_end_iter 1 -verbose 1"
set report $::env(REPORTS_DIR)/5_4_probe_drc.rpt
file delete $report
detailed_route -output_drc $report {*}$route_args

# MARKERS BY KIND
if {![file exists $report]} {
  utl::error FLW 942 "probe: the router wrote no marker report ($report)"
}
set kinds {}
set layers {}
set count 0
set channel [open $report]
set sources ""
while {[gets $channel line] >= 0} {
  if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
    set sides {}
    foreach source $sources {
      if {[regexp {^net:(.*)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ ""} $name]]
        }
        if {$name in {VDD VSS}} {
          lappend sides rail
        } elseif {$net eq "NULL"} {
          close $channel
          utl::error FLW 944 "probe: net $name of the marker report not found"
        } elseif {[$net getNonDefaultRule] ne "NULL"} {
          lappend sides "net with a rule"
        } else {
          lappend sides net
        }
      } else {
        lappend sides [lindex [split $source :] 0]
      }
    }
    dict incr kinds [join [lsort $sides] " against "]
  } elseif {[regexp {on Layer (\S+)} $line -> layer]} {
    dict incr layers $layer
    incr count
  } elseif {[string trim $line] ne "" && ![regexp {^violation type:|bbox =} [string trim $line]]} {
    close $channel
    utl::error FLW 943 "probe: unread line in the marker report: $line"
  }
}
close $channel
puts "probe: $count markers after the first pass with no ECO change"
dict for {layer n} $layers {
  puts [format "probe:   %-6s %6d" $layer $n]
}
dict for {kind n} $kinds {
  puts [format "probe:   %-36s %6d" $kind $n]
}
