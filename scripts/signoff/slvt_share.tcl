source [file dirname [info script]]/launch.tcl
launch openroad [info script]
set arguments [options "slvt_share.tcl -db DATABASE.odb | -netlist NETLIST.v \[-limit PERCENT\] \[-label NAME\]" \
  {-db "" -netlist "" -limit 25.0 -label ""}]

# CELL MASTERS
# From a database, or from the instance lines of a netlist, one master name per standard cell
set masters {}
if {[dict get $arguments -db] ne ""} {
  set source [need_file slvt_share [dict get $arguments -db]]
  read_db $source
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
      lappend masters [$master getName]
    }
  }
} elseif {[dict get $arguments -netlist] ne ""} {
  set source [need_file slvt_share [dict get $arguments -netlist]]
  set stream [open $source]
  foreach line [split [read $stream] \n] {
    if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\S} $line -> master]} {
      lappend masters $master
    }
  }
  close $stream
} else {
  puts "slvt_share: FAIL cannot run: give -db or -netlist"
  exit 2
}

# SHARE
# Taps, fillers and decaps are left out, since they carry no logic
set label [expr {[dict get $arguments -label] ne "" ? [dict get $arguments -label] : [file tail $source]}]
set counted 0
set slvt 0
foreach master $masters {
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  incr counted
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
}
if {$counted == 0} {
  puts "slvt_share $label: FAIL cannot run: no standard cell in $source"
  exit 2
}

set share [expr {100.0 * $slvt / $counted}]
set limit [dict get $arguments -limit]
set verdict [expr {$share <= $limit ? "PASS" : "FAIL"}]
puts [format "slvt_share %s: %s %.2f%% SLVT (%d of %d cells), limit %.1f%%" $label $verdict $share $slvt $counted $limit]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
