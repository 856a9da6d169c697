# Probe of the buffering ECO's router markers: the routed database named by PROBE_BASE (the
# threshold ECO's result, whose wires are the fresh route's) goes through the ECO's incremental
# route with no change at all: fillers removed, the incremental global route opened and closed,
# and the detailed route with the ECO's arguments for its first pass only. Markers found here are
# on wires that the flow's whole route left clean, so they come from how the incremental route
# judges them, not from the ECO's cells. The probe counts the markers by layer and by what they
# lie between (clock nets, supply rails, other nets, cells). It writes no database.
source $::env(SCRIPTS_DIR)/load.tcl

set results $::env(RESULTS_DIR)
set base $results/$::env(PROBE_BASE)
foreach suffix {odb sdc} {
  if {![file exists $base.$suffix] && ![file exists $results/5_4_route_pre_eco.$suffix]} {
    utl::error FLW 940 "probe: neither $base.$suffix nor 5_4_route_pre_eco.$suffix found"
  }
}
if {![file exists $base.odb]} {
  utl::error FLW 941 "probe: $base.odb not found"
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

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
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
