source [file dirname [info script]]/launch.tcl
launch sta [info script]
set root [file normalize [file dirname [info script]]/../..]
set arguments [options "clock_tree.tcl -design rob_top|rob_slice -netlist FILE ... -spef FILE -sdc FILE -mode NAME -corner SS|FF\
 \[-block_spef FILE -instances {u_slice0 ...}\] \[-latency 0|1\] \[-skew_limit 50\] \[-insertion_limit 450\] \[-estimate 0|1\]" \
  [list -design - -netlist list -spef - -sdc - -mode - -corner - -block_spef "" -instances "" -clock clk \
     -latency "" -skew_limit 50.0 -insertion_limit 450.0 -estimate 0 \
     -macro_libs [list $root/build/rob_slice/lib/fakeram7_128x64.lib $root/build/rob_slice/lib/fakeram7_256x34.lib \
                    $root/build/rob_top/lib/fakeram_256x64.lib]]]
set design [dict get $arguments -design]
set mode [dict get $arguments -mode]
set corner [dict get $arguments -corner]
set label "clock_tree $design $mode $corner"
set failed 0

# LIBRARIES AND NETLISTS
if {$corner ni {SS FF}} {
  puts "$label: FAIL cannot run: corner $corner is neither SS nor FF"
  exit 2
}
read_corner_libraries $label $corner [dict get $arguments -macro_libs]
if {![llength [dict get $arguments -netlist]]} {
  puts "$label: FAIL cannot run: no netlist"
  exit 2
}
foreach path [dict get $arguments -netlist] {
  read_verilog [need_file $label $path]
}
link_design $design

set ::clock_tree_built 1
read_sdc [need_file $label [dict get $arguments -sdc]]
set_propagated_clock [all_clocks]

read_spef [need_file $label [dict get $arguments -spef]]
foreach instance [dict get $arguments -instances] {
  if {[get_cells -quiet $instance] eq ""} {
    puts "$label: FAIL cannot run: no instance $instance in $design"
    exit 2
  }
  read_spef -path $instance [need_file $label [dict get $arguments -block_spef]]
}

# LATENCY AND SKEW
# The latency of a register is taken midway between its early and late arrival of the rising
# edge. Skew is the spread of those latencies, insertion the latest late arrival. Clock gates
# and SRAMs are no registers here; the SRAMs' arrival is reported beside them.
set latency [dict get $arguments -latency]
if {$latency eq ""} {
  set latency [expr {$mode eq "func" && $corner eq "SS"}]
}
if {$latency} {
  set clock_name [dict get $arguments -clock]
  if {[get_clocks -quiet $clock_name] eq ""} {
    puts "$label: FAIL cannot run: no clock $clock_name in [dict get $arguments -sdc]"
    exit 2
  }
  set groups all
  if {[llength [dict get $arguments -instances]]} {
    set groups [concat [list all own] [dict get $arguments -instances]]
  }
  set registers {}
  set macros {}
  foreach pin [all_registers -clock [get_clocks $clock_name] -clock_pins] {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      continue
    }
    set name [get_full_name $pin]
    if {[string match fakeram* $reference]} {
      lappend macros [expr {($early + $late) / 2}]
      continue
    }
    if {[string match ICG* $reference]} {
      continue
    }
    set group own
    foreach instance [dict get $arguments -instances] {
      if {[string match $instance/* $name]} {
        set group $instance
      }
    }
    foreach key [list all $group] {
      dict lappend registers $key [list [expr {($early + $late) / 2}] $late $name]
    }
  }
  if {![dict exists $registers all]} {
    puts "$label: FAIL cannot run: no register of $clock_name has a clock arrival"
    exit 2
  }

  set skew_limit [dict get $arguments -skew_limit]
  set insertion_limit [dict get $arguments -insertion_limit]
  foreach group $groups {
    if {![dict exists $registers $group]} {
      continue
    }
    set entries [lsort -real -index 0 [dict get $registers $group]]
    set first [lindex $entries 0]
    set last [lindex $entries end]
    set skew [expr {[lindex $last 0] - [lindex $first 0]}]
    set insertion [lindex [lsort -real -index 1 $entries] end]
    set passed [expr {$skew <= $skew_limit && [lindex $insertion 1] <= $insertion_limit}]
    if {!$passed} {
      set failed 1
    }
    if {$group eq "all"} {
      set summary [format ", skew %.1f ps, insertion %.1f ps" $skew [lindex $insertion 1]]
    }
    puts [format "  %s registers of %s (%d): %s skew %.1f ps (limit %.0f), latency %.1f to %.1f ps, insertion %.1f ps at %s (limit %.0f)" \
      $group $clock_name [llength $entries] [expr {$passed ? "PASS" : "FAIL"}] $skew $skew_limit \
      [lindex $first 0] [lindex $last 0] [lindex $insertion 1] [lindex $insertion 2] $insertion_limit]
  }
  if {[llength $macros]} {
    set macros [lsort -real $macros]
    puts [format "  SRAM clock pins (%d): latency %.1f to %.1f ps" [llength $macros] [lindex $macros 0] [lindex $macros end]]
  }
}

# CLOCK-PIN SLEW
# Every pin that carries a clock in this mode: buffers, inverters, gates and the clock pins of
# registers and SRAMs. The limit is the SDC's set_max_transition -clock_path, read from its text.
set limit ""
set stream [open [dict get $arguments -sdc]]
foreach line [split [read $stream] \n] {
  if {[regexp {^\s*set_max_transition\s} $line] && [string match *-clock_path* $line]} {
    foreach word [lrange $line 1 end] {
      if {[string is double -strict $word]} {
        set limit [expr {$limit eq "" ? $word : min($limit, $word)}]
        break
      }
    }
  }
}
close $stream

set worst 0.0
set worst_pin ""
set counted 0
set over 0
set unclocked 0
foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} {
    if {[get_property $pin is_register_clock]} {
      incr unclocked
    }
    continue
  }
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    continue
  }
  incr counted
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  if {$limit ne "" && $slew > $limit} {
    incr over
    if {$over <= 5} {
      puts [format "  slew %.1f ps at %s over %s ps" $slew [get_full_name $pin] $limit]
    }
  }
}
if {$counted == 0} {
  puts "$label: FAIL cannot run: no pin carries a clock"
  exit 2
}
if {$limit eq ""} {
  puts [format "  clock-pin slew: worst %.1f ps at %s over %d pins; the SDC sets no clock-path max transition, so none is held" \
    $worst $worst_pin $counted]
} else {
  puts [format "  clock-pin slew: worst %.1f ps at %s over %d pins, %d over the SDC's clock-path limit of %s ps" \
    $worst $worst_pin $counted $over $limit]
  if {$over} {
    set failed 1
  }
}
if {$unclocked} {
  puts "  $unclocked register clock pins carry no clock in this mode and were not read"
}

set note [expr {[dict get $arguments -estimate] ? " (estimate: estimated parasitics)" : ""}]
puts [format "%s: %s worst clock-pin slew %.1f ps%s%s" $label [expr {$failed ? "FAIL" : "PASS"}] $worst \
  [expr {$latency ? $summary : ", latency not held in this mode and corner"}] $note]
exit $failed
