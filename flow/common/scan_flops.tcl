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

# A flop whose output reaches nothing but the data pin of one other flop, directly or through
# one buffer or inverter, is the first stage of a synchronizer or of a shift register
proc data_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return {}
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_flop_data {iterm} {
  set master [[$iterm getInst] getMaster]
  return [expr {[$master findMTerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "D"}]
}

proc feeds_only_one_flop {inst} {
  set loads [data_loads [[$inst findITerm QN] getNet]]
  if {[llength $loads] != 1} {
    return 0
  }
  set load [lindex $loads 0]
  if {[is_flop_data $load]} {
    return 1
  }
  set stage [$load getInst]
  if {![regexp {^(BUF|INV)} [[$stage getMaster] getName]]} {
    return 0
  }
  foreach iterm [$stage getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set next [data_loads [$iterm getNet]]
      return [expr {[llength $next] == 1 && [is_flop_data [lindex $next 0]]}]
    }
  }
  return 0
}
