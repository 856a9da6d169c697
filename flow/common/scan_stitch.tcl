source $::env(ROB_COMMON_DIR)/scan_flops.tcl

# CHAIN ORDER
# SCAN_CHAINS lists each scan clock followed by the indexes of its chains. A clock's flops
# are cut into vertical bands of equal count, one band a chain, and each chain runs up the
# west half of its band and down the east half, row by row, so that it starts and ends near
# the south edge where the scan ports are.
proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc serpentine {flops direction row_height} {
  set rows {}
  foreach inst $flops {
    lassign [center_of $inst] x y
    dict lappend rows [expr {$y / $row_height}] [list $x $inst]
  }
  set ordered {}
  set rising 1
  set row_keys [lsort -integer [dict keys $rows]]
  if {$direction eq "down"} {
    set row_keys [lreverse $row_keys]
  }
  foreach key $row_keys {
    set row [lsort -integer -index 0 [dict get $rows $key]]
    if {!$rising} {
      set row [lreverse $row]
    }
    lappend ordered {*}[lmap entry $row {lindex $entry 1}]
    set rising [expr {!$rising}]
  }
  return $ordered
}

proc driven_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

set block [ord::get_db_block]
set site_row [lindex [$block getRows] 0]
set row_height [[$site_row getSite] getHeight]
set scan_enable [[$block findBTerm $::env(SCAN_ENABLE_PORT)] getNet]

set groups {}
foreach word $::env(SCAN_CHAINS) {
  if {[string is integer -strict $word]} {
    dict lappend groups $clock_name $word
  } else {
    set clock_name $word
  }
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {clock_name indexes} $groups {
  set flops {}
  foreach inst [scan_flops_of $clock_name] {
    lappend flops [list [lindex [center_of $inst] 0] $inst]
  }
  set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 1}]
  set count [llength $indexes]
  set total [llength $flops]

  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set chain [concat [serpentine [lrange $members 0 [expr {$middle - 1}]] up $row_height] \
                      [serpentine [lrange $members $middle end] down $row_height]]

    # No chain may end on a synchronizer's first stage: move such a flop ahead of the rest
    set tries 0
    while {[feeds_only_one_flop [lindex $chain end]] && $tries < [llength $chain]} {
      set chain [linsert [lrange $chain 0 end-1] 0 [lindex $chain end]]
      incr tries
    }

    # STITCH
    set index [lindex $indexes $band]
    set scan_in [$block findBTerm "$::env(SCAN_IN_PORT)\[$index\]"]
    set scan_out [$block findBTerm "$::env(SCAN_OUT_PORT)\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      utl::error FLW 941 "scan: no ports for chain $index"
    }
    set previous [$scan_in getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set enable [$inst findITerm SE]
      if {[$enable getNet] ne $scan_enable} {
        $enable connect $scan_enable
      }
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
      }
      set previous [$output getNet]
    }

    # The RTL ties the scan output low: drop the tie cell and hand the port to the last flop
    set tied [$scan_out getNet]
    foreach iterm [$tied getITerms] {
      set driver [$iterm getInst]
      $iterm disconnect
      if {[regexp {^TIE} [[$driver getMaster] getName]] && [llength [driven_nets $driver]] == 0} {
        odb::dbInst_destroy $driver
      }
    }
    $scan_out connect $previous
    if {[llength [$tied getITerms]] == 0 && [llength [$tied getBTerms]] == 0} {
      odb::dbNet_destroy $tied
    }

    puts $report "chain $index clock $clock_name in [$scan_in getName] out [$scan_out getName] length [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    utl::info FLW 942 "scan: chain $index on $clock_name, [llength $chain] flops"
  }
}
close $report
