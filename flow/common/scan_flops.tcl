# SCAN FLOP MAP
# Each plain flop of the scan clocks gets the scan flop of its drive and threshold voltage.
# SDFHx1 has only QN like DFFHQNx1, so functional pins map by name and the chains invert.
proc scan_master_for {master_name} {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return ""
  }
  return SDFHx${drive}_ASAP7_75t_$vt
}

# Plain flops clocked by the clocks that SCAN_CLOCKS names, as {instance scan_master}
proc scan_candidates {} {
  set db [ord::get_db]
  set found {}
  foreach clock_name $::env(SCAN_CLOCKS) {
    foreach register [all_registers -clock [get_clocks $clock_name] -edge_triggered -cells] {
      set inst [sta::sta_to_db_inst $register]
      set scan_master [scan_master_for [[$inst getMaster] getName]]
      if {$scan_master ne ""} {
        lappend found [list $inst [$db findMaster $scan_master]]
      }
    }
  }
  return $found
}

# Scan flops of one clock
proc scan_flops_of {clock_name} {
  set flops {}
  foreach register [all_registers -clock [get_clocks $clock_name] -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $register]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}
