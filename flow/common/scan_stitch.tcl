source $::env(ROB_COMMON_DIR)/scan_flops.tcl

# CHAIN ORDER
# SCAN_CHAINS lists each scan clock followed by the indexes of its chains. Flops that share a
# clock net, the output of one clock gate or the ungated net within one tile of the core,
# form a cluster that a chain takes in one run: the tree builder gives such flops nearly the
# same clock, while a gated and an ungated flop can differ by 30 ps, which a scan input
# would otherwise pay for in hold buffers. The clusters are cut into vertical bands of about
# equal count, one band a chain, and each chain runs up the west half of its band and down
# the east half, so that it starts and ends near the south edge where the scan ports are.
set SCAN_TILE_UM 20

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

# {x y flops} for each cluster of the flops, by clock net and tile
proc clusters_of {flops tile} {
  set members {}
  foreach inst $flops {
    lassign [center_of $inst] x y
    set key [list [[[$inst findITerm CLK] getNet] getName] [expr {$x / $tile}] [expr {$y / $tile}]]
    dict lappend members $key $inst
  }
  set clusters {}
  dict for {key insts} $members {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
      lassign [center_of $inst] x y
      incr sum_x $x
      incr sum_y $y
    }
    lappend clusters [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}] $insts]
  }
  return $clusters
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

# A buffer between a port and its net, placed at the port for legalization
proc port_buffer {block bterm master_name direction} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 943 "scan: no cell $master_name for the port buffers"
  }
  set name [regsub -all {[][]} [$bterm getName] _]
  set net [$bterm getNet]
  set others [lmap iterm [$net getITerms] {expr {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]
  if {[llength $others] == 0 && ($direction eq "input" || [llength [$net getITerms]] == 1)} {
    return
  }
  set buffered [odb::dbNet_create $block "${name}buffer_net"]
  set inst [odb::dbInst_create $block $master "${name}buffer"]
  set input [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "INPUT" ? [$mterm getName] : [continue]}}] 0]
  set output [lindex [lmap mterm [$master getMTerms] {expr {[$mterm getIoType] eq "OUTPUT" ? [$mterm getName] : [continue]}}] 0]
  if {$direction eq "input"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $buffered
    }
    [$inst findITerm $input] connect $net
    [$inst findITerm $output] connect $buffered
  } else {
    $bterm disconnect
    $bterm connect $buffered
    [$inst findITerm $input] connect $net
    [$inst findITerm $output] connect $buffered
  }
  set die [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max([$box xMin], [$die xMin]), [$die xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$die yMin]), [$die yMax] - [$master getHeight])}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach supply {VDD VSS} {
    set supply_net [$block findNet $supply]
    if {$supply_net ne "NULL"} {
      [$inst findITerm $supply] connect $supply_net
    }
  }
  utl::info FLW 944 "scan: [$bterm getName] buffered by [$inst getName]"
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
  set flops [scan_flops_of $clock_name]
  set clusters [lsort -integer -index 0 [clusters_of $flops [expr {$SCAN_TILE_UM * [$block getDbUnitsPerMicron]}]]]
  set count [llength $indexes]
  set total [llength $flops]

  set bands {}
  set taken 0
  set band 0
  foreach cluster $clusters {
    dict lappend bands $band $cluster
    incr taken [llength [lindex $cluster 2]]
    if {$taken >= ($band + 1) * $total / $count && $band < $count - 1} {
      incr band
    }
  }

  for {set band 0} {$band < $count} {incr band} {
    set members [dict get $bands $band]
    set middle [expr {[llength $members] / 2}]
    set chain {}
    foreach cluster [lsort -integer -index 1 [lrange $members 0 [expr {$middle - 1}]]] {
      lappend chain {*}[serpentine [lindex $cluster 2] up $row_height]
    }
    foreach cluster [lsort -integer -decreasing -index 1 [lrange $members $middle end]] {
      lappend chain {*}[serpentine [lindex $cluster 2] down $row_height]
    }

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

    # PORT BUFFERS
    # Where the chains are stitched after the flow has buffered its ports, the chain's ends get
    # their own port buffers
    if {[info exists ::env(SCAN_PORT_BUFFER)]} {
      port_buffer $block $scan_in $::env(SCAN_PORT_BUFFER) input
      port_buffer $block $scan_out $::env(SCAN_PORT_BUFFER) output
    }

    puts $report "chain $index clock $clock_name in [$scan_in getName] out [$scan_out getName] length [llength $chain]"
    foreach inst $chain {
      puts $report "  [$inst getName]"
    }
    utl::info FLW 942 "scan: chain $index on $clock_name, [llength $chain] flops"
  }
}
close $report
